==============================================
Scarba-RDR Ring Stop Integration Datasheet
==============================================

1 Block
=======

1.1 Function
------------

``ring_stop`` is the data router of one four-core stop on the processor's
bidirectional data ring, in ASAP7 at 1.0 GHz on the single clock
``fab_clk``. It passes a 320-bit beat a cycle in each ring direction, takes
the beats addressed to its four cores, inserts their outgoing lines into
free slots and holds early data in a speculative receive buffer until the
combined response for its tag is clean. The ports, formats and registers are
specified in the interface specification.

The block is placed as a strip between the north and south core rows, with
its long side east to west. It contains four copies of the partition
``port_slice``, one for each core, and 24 SRAM macros. The clockwise ring
enters at the west edge and leaves at the east edge, the counter-clockwise
ring does the reverse, and a combined-response input arrives at each short
edge. Cores 0 and 1 connect on the north edge and cores 2 and 3 on the south
edge.

1.2 Outline
-----------

The outline of each level is listed below. The top's outline is the die area
of the routed layout of dbea248, and the slice's outline is the frozen one of
the slice outline script (5,004 sites by 204 rows), which the routed slice of
dbea248 also has.

==============  ======================  ==============  ======================
Level           Outline (um)            Area (um2)      Area goal (um2)
==============  ======================  ==============  ======================
``ring_stop``   802.008 x 156.600       125,594.4       at most 125,595
``port_slice``  270.216 x 55.080        14,883.5        at most 14,884
==============  ======================  ==============  ======================

The strip is 5.12 to 1. The top routes signals on M2 to M7 and builds its
supply grid on M7 to M9. Each slice routes signals on M2 to M6, and its
abstract carries its own shapes on M1 to M6 as obstructions, grown until
they merge, with its pins left open.

1.3 Floorplan
-------------

The regions of the strip are listed below, from the floorplan script of the
top (flow/ring_stop/plan.tcl), with the slice positions of the routed DEF of
dbea248. The origin is the strip's lower left corner.

================  =================  ==================  ====================================
Region            Lower left (um)    Size (um)           Content
================  =================  ==================  ====================================
West end region   0, 0               16.416 x 156.600    clockwise R1, counter-clockwise R3,
                                                         west response register and pins
Slice 0 (R0)      16.416, 97.200     270.216 x 55.080    core 0
Slice 2 (MX)      16.416, 4.320      270.216 x 55.080    core 2
West channels     286.632, 4.320     11.664 wide         top buffers at the slices' inner ends
Centre column     298.296, 0         205.416 x 156.600   eight queue macros, R2, arbiters,
                                                         configuration decoder, clock root
East channels     503.712, 4.320     11.664 wide         as the west channels
Slice 1 (MY)      515.376, 97.200    270.216 x 55.080    core 1
Slice 3 (R180)    515.376, 4.320     270.216 x 55.080    core 3
East end region   785.592, 0         16.416 x 156.600    counter-clockwise R1, clockwise R3,
                                                         east response register and pins
Spine             0, 59.400          802.008 x 37.800    ring buses, repeaters, response
                                                         broadcast
Port bands        0, 0 and 0,        802.008 x 4.320     core port buffers
                  152.280
================  =================  ==================  ====================================

A north slice has its spine edge to the south and its core edge to the
north, and a south slice is mirrored about the x axis. Slices 1 and 3 are
mirrored about the y axis, so every slice has its outer end at the strip's
short edge and its inner end at the centre column.

1.4 Status of the figures
-------------------------

The figures of these notes are those of the layout of commit dbea248, built
from that commit's RTL, constraints and flow files and signed off in a work
tree (Flat Timing and Utilization Repair run record). Both levels were built
to GDS, the sign-off command's whole run was made on each level, and ``make
gatesim``, ``make flat-timing``, ``make clock-latency``, ``make
cell-classes-LEVEL``, ``make workloads``, ``make power-ratio``, ``make
vt-gating``, ``make ir-maps`` and ``make handoff`` ran on that build. No
``make signoff`` from a clean checkout and no
``signoff run --release`` have been run at dbea248. The README gives the
commit and the result of the latest clean-clone rehearsal of the CI checks.
Release 1.0 (commit 4274092) holds the earlier RTL, and none of its figures
are given here.

The whole sign-off runs gave the verdicts below.

==============  ==============  ===================================================
Level           Verdict         Checks
==============  ==============  ===================================================
``port_slice``  SIGNOFF PASS    28 checks passed, setup +19.8 ps at SS and hold
                                +7.3 ps at FF, drop 0.47% at the sign-off load
``ring_stop``   SIGNOFF OPEN    28 checks passed, among them DRC, LVS, routing, the
                                clock check and the audits; setup +39.4 ps at SS and
                                hold +4.3 ps at FF, 82.8 mW at TT, drop 0.79% at
                                the sign-off load; the goals check is open on the
                                ring throughput
==============  ==============  ===================================================

The top misses its ring throughput goals, and both misses are listed in
signoff/pending. In the random-destination phase of the bench's workload run
the ring carries 27.78 GB/s clockwise and 28.03 GB/s counter-clockwise
against at least 31.9 GB/s. The same load with each core alternating the
directions gives 31.98 and 32.00 GB/s (plan, section 10.2). These figures
come from the bench's RTL run in ``make workloads`` at dbea248.

The layout differs from release 1.0 in the changes below.

* Data beats for the stop are extracted in reset and in memory test too
  (interface specification, section 4.2).
* The configuration decoder answers a request taken before the edge that
  samples ``rst_n`` low (interface specification, section 8.1).
* The receive staging has eight places a bank, against six, and the even
  and the odd places of a bank each load through one input mux.
* The tracker stages beats under the drain window's register alone, which
  keeps ``rst_n`` off the staging places' clock gates. The staging places'
  clock gates open on the beats in the input registers.
* A slice's core inputs have 490 ps of setup budget and -40 ps of hold
  budget, and its ``scan_out`` has 700 ps in function and memory test
  (constraints document, section 3).
* The slice's core ingress pins take every fourth M5 track and have moved
  with the wider logic channel (section 2.3).
* The top's bumps lie on a 50 um array, 24 a rail (sections 7.1 and 7.2).

Two earlier RTL changes remain. Since 1d079c7 each slice wakes from
registers ahead of its root clock gate, which adds one cycle of wake latency
to the first core request after an idle period (interface specification,
section 5.5). Since cc9e66d every SRAM's chip and write enables are held low
while ``scan_en`` is high.

2 Pins
======

2.1 Pins by edge and layer
--------------------------

The block has 3,662 signal pins and the two supply pins ``VDD`` and ``VSS``.
The signal pins are counted below by edge and layer. The count was taken
with a short script, run by hand and not committed, over the PINS section
of the routed DEF of dbea248, which assigns each pin to the die edge
nearest its placed location.

=========  =====  =====  ==================================================
Edge       Layer  Pins   Ports
=========  =====  =====  ==================================================
West       M4     659    ``ring_cw_in_beat``, ``ring_ccw_out_beat``,
                         ``cresp_west_*``
East       M4     659    ``ring_ccw_in_beat``, ``ring_cw_out_beat``,
                         ``cresp_east_*``
North      M5     1,226  ``core0_*``, ``core1_*`` (559 each), ``fab_clk``,
                         resets, ``stop_id``, scan and memory test (108)
South      M5     1,118  ``core2_*``, ``core3_*`` (559 each)
=========  =====  =====  ==================================================

The short edges carry their pins on M4 and the long edges on M5, which is
also the rule inside the slices, so a mirrored slice keeps its pins on the
top's tracks. Each short edge uses every second M4 track.

2.2 Pin rows
------------

The span of each pin row is listed below, taken from the same DEF as the
pins' placed locations. A core's pins lie straight across the port band
from the matching pins of its slice, so the core rows follow the slices' own
pin rows (section 2.3).

=======================================  ======  =================================
Pin row                                  Edge    Span (um)
=======================================  ======  =================================
Ring and response, west                  West    y 46.668 to 109.836
Ring and response, east                  East    y 46.668 to 109.836
``core0_*``                              North   x 139.356 to 285.612
``core1_*``                              North   x 516.396 to 662.652
``core2_*``                              South   x 139.356 to 285.612
``core3_*``                              South   x 516.396 to 662.652
``scan_in``, ``scan_out``                North   x 389.820 to 398.940
``fab_clk``                              North   x 401.004
Resets, ``stop_id``, ``scan_en``,        North   x 403.020 to 403.980
``mbist_*``
=======================================  ======  =================================

The short-edge rows are centred on the spine, which runs from y 59.4 to
97.2 um. The test, reset and clock pins sit over the middle of the centre
column.

2.3 Partition pins
------------------

The slice abstract is handed off with the block. Its 1,667 signal pins were
counted in the same way from the routed DEF of the slice of dbea248, and are
listed below for the unmirrored slice (R0).

===========  =====  =====  ================================================
Slice edge   Layer  Pins   Ports
===========  =====  =====  ================================================
Core edge    M5     559    ``core_egress_*``, ``core_ingress_*``,
(north)                    ``core_tag_*``
Spine edge   M5     769    ``rx_outer_beat``, ``cresp_outer_*``, ``tx_*``,
(south)                    ``rx_hold``, ``cfg_*``, ``fab_clk``, resets,
                           straps, scan and memory test
Inner end    M4     339    ``rx_inner_beat``, ``cresp_inner_*``
(east)
Outer end    none   0
(west)
===========  =====  =====  ================================================

On the core edge the ingress pins take every fourth M5 track, from x 122.940
to 179.484 um in slice coordinates, and the egress and tag pins every third
track, from x 223.068 to 269.196 um.

3 Clock
=======

3.1 Clock pin
-------------

``fab_clk`` enters on M5 at x 401.004 um on the north edge, over the middle
of the centre column. It runs at 1.0 GHz in the functional and memory-test
modes and at 100 MHz in scan shift. It is the only clock, and every register
is clocked on its rising edge. The block's own trees reach every register
and every SRAM of both levels, so the chip's tree drives the pin alone.

3.2 Insertion delay and skew
----------------------------

The clock insertion delays that the chip's clock tree must balance to are
listed below, per corner. They are the ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of the block's timing views, as written by
``make handoff``, for the rising edge at the pin. The spread is the latest
less the earliest arrival.

==============================  =============  ==========  ==========  ========
Corner                          Input slew     Earliest    Latest      Spread
                                (ps)           (ps)        (ps)        (ps)
==============================  =============  ==========  ==========  ========
slow (SS, 0.63 V, 100 C)        0              410.0       556.2       146.2
slow                            40             424.6       570.7       146.1
typical (TT, 0.70 V, 25 C)      0              301.5       407.0       105.4
typical                         40             314.4       419.7       105.4
fast (FF, 0.77 V, 0 C)          0              239.0       322.8       83.8
fast                            40             249.1       332.8       83.7
==============================  =============  ==========  ==========  ========

The same layout was measured in two other ways, listed below. ``make
clock-latency`` times the top alone on its extracted parasitics, with each
slice's registers at its pin plus the insertion that its view states. ``make
flat-timing`` times the final netlists of both levels together, on both
levels' sign-off extractions.

===================================  ================================  ==========================
Figure                               Value                             Run
===================================  ================================  ==========================
Mean of the top's 10,123 registers   548.6 ps at SS, 392.7 ps at TT,   dbea248, ``make
                                     304.2 ps at FF                    clock-latency``
Slices' registers against that mean  -11.9 to +6.1 ps at SS, +4.8 to   as above
                                     +15.7 ps at TT, +13.3 to +20.5
                                     ps at FF (slices 0 and 2 the
                                     earlier)
Insertion, both levels, SS           420.0 to 616.0 ps, skew 120.7 ps  dbea248, ``make
                                                                       flat-timing``
Insertion, both levels, FF           244.3 to 361.9 ps, skew 73.3 ps   as above
Skew at the slices' boundary         72.5 ps at SS, 60.3 ps at FF      as above
===================================  ================================  ==========================

The slices' registers move against the top's by 14 to 25 ps from SS to FF,
because the top's taps are matched with buffers, whose delay shrinks with
the corner, while most of the slices' path is the trunk's wire (Top Corner
Routing run record, section 6.3; Top Clock Balance run record, section 3).
The port budgets of section 4 count from the mean clock arrival at the
registers, so the chip's timing must align the clocks of the ring
neighbours and the cores with that arrival, or take the difference out of
the budgets. The hand-off SDC refers the port delays to the clock pin of the
register that the constraints choose at the mean arrival.

The slow timing view of the top states a minimum period of 974.2 ps on
``fab_clk``, and the slice's slow view 985.2 ps, both within the 1,000 ps
cycle (``make handoff`` at dbea248).

4 Port budgets
==============

4.1 Budgets by mode
-------------------

The port budgets are the specification's. Each is the time outside the block,
counted from the mean clock arrival at the block's registers, with 30 ps of
setup and 10 ps of hold uncertainty and 5% derates inside the block. They are
listed below by mode, as set in constraints/ring_stop.sdc.

=============================  ============  ============  ========  ========
Ports                          func, mbist   func, mbist   shift     Load
                               input         output        in, out   (fF)
=============================  ============  ============  ========  ========
``ring_*_in_beat``,            550 ps        550 ps        4,000 ps  10
``ring_*_out_beat``,
``ring_rst_n``
``cresp_west_*``,              500 ps        none          4,000 ps  none
``cresp_east_*``
``core*``                      400 ps        400 ps        4,000 ps  5
``rst_n``, ``stop_id``,        400 ps        400 ps        4,000 ps  5
``scan_*``, ``mbist_*``
=============================  ============  ============  ========  ========

The minimum input and output delay is 0 ps on every port. Every input,
``fab_clk`` included, is driven by ``BUFx4_ASAP7_75t_R`` in the SDC. In
function and memory test ``scan_in`` is a false path, because ``scan_en`` is
held low and the chain heads take their D inputs (timing constraints,
section 4). The constraints time ``ring_rst_n`` at the ring's 550 ps, while
the interface specification (section 2.2) lists the resets at 400 ps, so the
chip should deliver ``ring_rst_n`` within 400 ps.

4.2 Assumptions about the neighbours
------------------------------------

The budgets assume the placement of the neighbours that is listed below.

============================  =======================================================
Neighbour                     Assumption
============================  =======================================================
Next and previous stop        a core pitch away along the ring, with
                              ``ring_*_out_beat`` of one stop driving
                              ``ring_*_in_beat`` of the next, and the route and the
                              other stop's own path sharing the 550 ps
Combined-response network     presents each response at one of the two short edges
                              within 500 ps of the clock edge, and each tag's
                              response arrives once, on one edge
Cores                         on the long edge at the position of their slice, with
                              400 ps for the core's own path and route on every port
Test and reset sources        within 400 ps of the clock edge at the block's pins
============================  =======================================================

The ring budget splits the cycle between two stops. With 550 ps outside each
stop, a stop keeps up to 450 ps of its output path and 450 ps of its input
path, so the route between two neighbouring stops, with its repeaters, has
about 100 ps at SS when both stops use their whole share. The hand-off timing
views give the block's actual times at each pin, and the chip-level timing
should use them rather than the budgets.

4.3 Port timing of the layout
-----------------------------

The tightest paths of the layout of dbea248 are listed below, from the timing
reports of the top's sign-off run, which time the top with the slices'
views, and from the flat timing of both levels. They concern the chip team
because most of them sit on its interfaces. The sign-off figures hold in the
functional and memory-test modes alike.

=========================  ========================================  ==============  ========================
Check                      Worst path                                Slack           Run
=========================  ========================================  ==============  ========================
Setup, core egress inputs  ``core3_egress_valid`` into slice 3 and   +67.4 ps at SS  dbea248, top's sign-off
                           ``core1_egress_valid`` into slice 1                       run
Hold, core egress inputs   ``core1_egress_data[1]`` into slice 1     +19.0 ps at FF  as above
Setup, ring inputs         ``ring_ccw_in_beat[93]`` into the         +53.0 ps at SS  as above
                           counter-clockwise R1 register
Hold, ring inputs          ``ring_cw_in_beat[80]`` into the          +4.3 ps at FF   as above
                           clockwise R1 register
Setup elsewhere            a request word register of the            +39.4 ps at SS  as above
                           configuration decoder into its checked
                           error register
Hold elsewhere             scan path between two clockwise R3        +13.7 ps at FF  as above
                           registers
Setup at the outputs       ``ring_ccw_out_beat[259]``                +106.4 ps at    as above
                                                                     SS
Flat setup                 ``ring_ccw_in_beat[93]`` into the         +23.3 ps at SS  dbea248, ``make
                           counter-clockwise R1 register                             flat-timing``
Flat hold                  scan path between two input registers of  +29.8 ps at     as above
                           each slice's receive path                 SS, +11.8 ps
                                                                     at FF
=========================  ========================================  ==============  ========================

In the top's sign-off the configuration decoder sets the setup margin, and
the ring inputs set the hold margin, 4.3 ps at FF against the minimum input
delay of 0 ps of section 4.1. Each slice gives its core inputs 490 ps of setup budget and a
hold budget of -40 ps, so the slice pads the hold side itself, and their
hold at FF has 19.0 ps to spare (constraints document, section 3.3). A core
that launches these inputs later than the mean clock arrival at SS takes the
setup margin away.

Flat timing passes in every mode. It refers the input delays to the mean of
every register of both levels (536.7 ps at SS), which lies 26.3 ps later
than the top's own mean (510.4 ps in the same run) that sign-off uses with
the slices' views, so its setup at the block's inputs is tighter than
sign-off's. Its worst setup path is the ring input of the table. The core
egress paths into the slices are not among its ten tightest setup endpoints,
the last of which has 31.4 ps. From the core inputs its worst setup path
has 38.9 ps, into slice 3's ``u_egress.next_dir_q``, and its worst hold
path 89.4 ps at SS. The top's routed repair times the slices' input checks
with the measured difference between sign-off's extraction and the
router's at the slices' clock pins, 15 ps at SS and 13 ps at FF at slices 0
and 2, and 10 ps and 9 ps at slices 1 and 3, so that it puts only the hold
delay that sign-off needs ahead of the slices' core inputs. In shift, flat hold is met by 9.6 ps at FF,
from ``cresp_east_valid`` into the clock gate of the east response register,
and setup passes.

5 Resets
========

5.1 Reset inputs
----------------

Both resets are synchronous and active low, and the clock must run while they
are low. Each is sampled into one register at the top, which drives every
unit and slice, so the whole stop enters and leaves reset in the same cycle.
The two resets are listed below, with the full rules in the interface
specification, section 9.

================  =========================================  ======================
Reset             Clears                                     Asserted
================  =========================================  ======================
``rst_n``         the stop's registers, the slices'          at power-up and at any
                  trackers except their held entries,        time after, alone
                  buffers, counters and configuration
                  registers
``ring_rst_n``    the valid and reservation bits of R1, R2   only at power-up of the
                  and R3, the egress and injection paths,    whole chip, with
                  the configuration decoder                  ``rst_n``
================  =========================================  ======================

While ``rst_n`` is low, and also in memory test, the ring keeps passing
beats, and the beats addressed to the stop are still taken off the ring so
that their slots are freed (interface specification, section 4.2). Lines
already accepted from the cores still leave. Every core port's ready and
``coreN_ingress_valid`` are low. A configuration request taken before the
edge that samples ``rst_n`` low is completed and answered, and one taken at
that edge gets no response (interface specification, section 8.1).

5.2 Release order
-----------------

At power-up the sequence below is the one that the top-level testbench
applies and checks. The specification requires only that both resets are
sampled low at one edge together, which clears the slices' generation
numbers. Other release orders were not tested.

======  =========================================================================
Step    Action
======  =========================================================================
1       Start ``fab_clk`` with ``rst_n`` and ``ring_rst_n`` low, ``mbist_mode`` and
        ``mbist_start`` low, and ``stop_id`` at the stop's number.
2       Hold both resets low for eight cycles.
3       Release ``ring_rst_n``.
4       Release ``rst_n`` four cycles later.
======  =========================================================================

When ``rst_n`` is sampled high at edge k, the logic runs from cycle k, and a
registered ready can first be high in cycle k+1. The tracker grants no tag
for at least 256 cycles after the release, and then until every entry held
through the reset has its messages (interface specification, section 9.2).

``stop_id`` must be constant while ``rst_n`` is high and in the cycle before
``rst_n`` rises. ``mbist_mode`` may change only while ``rst_n`` is low, so
memory test is entered and left through ``rst_n``.

The four-state simulation of ``make gatesim`` at dbea248 starts the final
netlists of both levels with every register unknown and runs traffic after
the reset. No control output was unknown in any of the 1,327 cycles checked.

6 Modes and test
================

6.1 Modes
---------

The block has three modes, set by two inputs as listed below. The mode names
are those of the constraint files and the hand-off SDC.

========  ===========  ==============  ===========  ===========================
Mode      ``scan_en``  ``mbist_mode``  Period       Use
========  ===========  ==============  ===========  ===========================
func      0            0               1.0 ns       function
shift     1            0               10 ns        scan shift
mbist     0            1               1.0 ns       March C- test of the SRAMs
========  ===========  ==============  ===========  ===========================

6.2 Scan chains
---------------

Every flip-flop is a mux-D scan flip-flop, and every clock gate is
transparent while ``scan_en`` is high. The chains of the layout of dbea248
are listed below, from the scan order files of the routed top and the routed
slice.

============  ======  ============================================  ===========
Chains        Count   Content                                       Length
============  ======  ============================================  ===========
0 to 39       40      56 to 58 top flip-flops, then chain c         978 or 979
                      mod 10 of slice c / 10 (921 or 922
                      flip-flops)
40 to 47      8       top flip-flops only                           978
============  ======  ============================================  ===========

The top has 10,115 flip-flops of its own on its chains and each slice 9,213,
46,967 in all. Each chain has its own ``scan_in`` and ``scan_out`` pin. The
longest chain holds 979 flip-flops against the specification's 1,000.

Shift runs at 100 MHz with ``scan_en`` high and ``mbist_mode`` low, and every
port has 4 ns of the 10 ns period outside the block. ``scan_en`` must change
only between shift and capture, with idle cycles around the change, since it
is timed at the shift clock. A capture cycle has ``scan_en`` low and is
covered by the functional timing. Since cc9e66d the SRAMs are disabled in
shift and keep their contents.

The scan shift simulation of ``make gatesim`` at dbea248 shifted a pattern
through every chain of the final netlists, 1,079 shifts at 10 ns for the top
and 1,022 for the slice alone. All 48 top chains and all 10 slice chains
passed, with every chip and write enable of the 24 SRAMs low throughout. No
test patterns have been generated, so there is no fault coverage figure.

6.3 Memory test port
--------------------

The memory test port is listed below.

=================  =====  ==========================================================
Port               Dir    Function
=================  =====  ==========================================================
``mbist_mode``     in     memory test mode, changed only while ``rst_n`` is low
``mbist_start``    in     a rising edge starts the test of all 24 SRAMs
``mbist_done``     out    high when every controller has finished, until the next
                          ``rst_n``
``mbist_fail``     out    high with ``mbist_done`` if any read differed
=================  =====  ==========================================================

The sequence is to hold ``rst_n`` low, raise ``mbist_mode``, release
``rst_n``, raise ``mbist_start`` and wait for ``mbist_done``. Each slice's
controller tests its four macros at once, and the top's controller tests its
eight queue macros once the injection path is empty. While ``mbist_mode`` is
high the functional logic is held in reset, and no test pattern reaches a
core. Leaving the mode needs ``rst_n`` low, after which the drain window of
section 5.2 applies.

The memory test of ``make gatesim`` at dbea248, on the final netlists of
both levels, raised ``mbist_done`` 647 cycles after the edge that sampled
``mbist_start``, against the specification's 2,000, with ``mbist_fail`` low.
It made 3,840 writes and 3,840 reads of each kind of macro, as expected.

7 Power grid
============

7.1 Grid
--------

Each slice brings ``VDD`` and ``VSS`` out on M6 straps over its whole area,
and the top builds its grid on M7, M8 and M9 over them. The straps are listed
below from the grid scripts of both levels.

=======  =====  ==========================  ======  =======================
Level    Layer  Use                         Width   Pitch of each rail
                                            (um)    (um)
=======  =====  ==========================  ======  =======================
Slice    M1/M2  cell rails                  0.018   0.54
Slice    M5     straps over the rows        0.120   5.4
Slice    M6     supply pins of the slice    0.288   10.8
Top      M1/M2  cell rails, top rows        0.018   0.54
Top      M7     straps onto slice M6        0.544   5.4
Top      M8     straps                      1.600   5.4
Top      M9     four straps under each      2.000   100.0, 4.5 apart in a
                bump column                         bundle
Top      M9     straps between the columns  1.600   100.0
=======  =====  ==========================  ======  =======================

The top's M7 straps drop onto the slices' M6 straps, and in the top's own
regions via stacks join the cell rails to M7. The queue SRAMs of the centre
column get M5 and M6 straps of their own, which join their M4 rails to M7.

7.2 Bumps
---------

The top takes its supply from 48 bumps on a 50 um array, 24 a rail, in 16
columns that alternate ``VSS`` and ``VDD`` and three rows. Neighbouring
bumps of either rail are 50 um apart in x and y. The bump map is listed
below, with the centres of the 16 um pads.

=====  ========================================  ===============  =====
Rail   Columns, x (um)                           Rows, y (um)     Bumps
=====  ========================================  ===============  =====
VSS    24.2 + 100 k, k = 0 to 7 (24.2 to 724.2)  24, 74 and 124   24
VDD    74.2 + 100 k, k = 0 to 7 (74.2 to 774.2)  24, 74 and 124   24
=====  ========================================  ===============  =====

The M9 straps stand every 25 um in the order ``VSS``, ``VDD``, ``VDD``,
``VSS`` from x = 24.2 um, so that each bump column lies on a strap of its
rail and the straps between the columns (``VDD`` at x = 49.2 + 100 k and
``VSS`` at x = 99.2 + 100 k) carry no bump. Under each pad the column's
strap is four 2 um straps at x offsets of -6.75, -2.25, 2.25 and 6.75 um.
The sign-off configuration of the top (signoff/ring_stop.toml) models each
bump as three feed points, 6 um apart in y, on each of these four straps.

On the layout of dbea248 the top's worst static drop is 0.76% on ``VDD``
and 0.79% on ``VSS`` at the sign-off load (the top's whole sign-off run),
and 0.981% and 1.032% at 1.25 times full load (``make ir-maps``, section
7.3). A trial build of the same grid on the earlier RTL gave 0.711% and
0.731%, and 0.998% and 1.019% (Top Bump Array run record, run P2).

7.3 IR drop share
-----------------

Static drop is analysed hierarchically, the top with each slice as a load at
its M6 pins and each slice with its pins held at the supply. This follows
the practice of IC Power Distribution Challenges, section 2.1, in which the
top grid feeds the blocks and each block's current is abstracted from logic
simulation. The specification's limit of 3% per rail at 1.25 times full-load
power is shared between the levels as listed below (plan, section 8.2).

=======  ==========================  ===========================
Level    Share at 1.25 x full load   Limit at measured full load
=======  ==========================  ===========================
Top      2.25%                       1.8%
Slice    0.75%                       0.6%
Sum      3.0%                        2.4%
=======  ==========================  ===========================

The measured drops are listed below. The first two rows are the sign-off
command's static drop at TT (0.70 V) with the currents of its own power
check. The last rows come from ``make ir-maps`` on the full-load workload's
activity at 1.25 times its power, each slice position solved on its own and
the top with the slices as loads at their pins, and the worst drops of both
levels added. Both levels are those of the layout of dbea248.

=====================  ===============  ===============  ========  ==========================
Level                  VDD              VSS              Limit     Run
=====================  ===============  ===============  ========  ==========================
Top, sign-off load     0.76%            0.79%            1.8%      dbea248, top's whole
                                                                   sign-off run
Slice, sign-off load   0.471%           0.346%           0.6%      dbea248, slice's whole
                                                                   sign-off run
Top, 1.25 x load       0.981%           1.032%           2.25%     dbea248, ``make
                                                                   ir-maps``
Slice, 1.25 x load     0.640%           0.492%           0.75%     as above
Sum, 1.25 x load       1.621%           1.524%           3.0%      as above
=====================  ===============  ===============  ========  ==========================

The sum row adds each level's worst point wherever it lies. At the worst
slice position the sum is lower: slice 0 on VDD (0.961% at its pins and
0.640% of its own, 1.601%, the slice's share 40%) and slice 1 on VSS
(0.994% and 0.489%, 1.483%, share 33%). The top's worst points on both rails
are clock buffers in the end regions, on the spine, and the drop at the
worst slice's pins lies 0.02 (VDD) and 0.04 (VSS) percentage points below
them. ``make ir-maps`` draws small maps of the top and of each slice
position into build/ir; runs/ir holds those of the top and of the worst
slice position of each rail of the layout of dbea248.

The slice's sign-off power check, whose currents set its drop at the
sign-off load, gave 11.40 mW at TT. It averages over the whole bench run of
6,274.5 ns, including the cycles before and after the full-load window, so
it lies below the slice's share of the full-load power of section 8.

The worst spots of ``make ir-maps`` at dbea248 are listed below.

=======  =====  ================================  ==============================================
Level    Rail   Location (um)                     Description
=======  =====  ================================  ==============================================
Top      VDD    14.3, 66.2                        a clock buffer in the west end region, on the
                                                  spine
Top      VSS    787.4, 68.6                       a clock buffer in the east end region, on the
                                                  spine
Slice    VDD    42.1, 54.8 (slice coordinates)    the clock buffer of the bank 0 check macro,
                                                  at the slice's core edge
Slice    VSS    222.6, 24.8 (slice coordinates)   a row-end tap cell beside the east edge of
                                                  bank 1's data macro, toward the inner end
=======  =====  ================================  ==============================================

8 Workloads and power
=====================

8.1 Workloads
-------------

The three workloads of the specification are runs of the top-level
testbench. Each is measured over a window of steady activity, listed below.

============  ==================================================  ===============
Workload      Traffic                                             Window
============  ==================================================  ===============
``idle``      configured, clock running, ring empty               800 cycles
``one_port``  one port at its full-load rate, the others idle     1,500 cycles
``workload``  both ring directions full, every beat extracted     4,800 cycles
              here and its slot refilled, spread evenly over
              the four ports
============  ==================================================  ===============

The full-load window holds 3,000 cycles in which each core alternates the
ring directions line by line, 300 cycles to settle, and 1,500 cycles in which
each line goes to a stop drawn at random (plan, section 10.2).

8.2 Power
---------

The power of each workload is listed below by level, standard cells and
SRAMs apart, in milliwatts at TT. It comes from ``make workloads`` and
``make power-ratio`` at dbea248, on the final netlists of both levels with
the sign-off command's extraction of each level.

==========  =========  =========  ==========  ==========  ========  ========  ========
Workload    Top        Top        Slices      Slices      Cells     SRAMs     Total
            cells      SRAMs      cells       SRAMs
==========  =========  =========  ==========  ==========  ========  ========  ========
workload    41.228     1.031      35.043      16.282      76.271    17.313    93.584
idle        2.139      1.031      0.382       2.062       2.521     3.094     5.615
one_port    13.452     1.031      9.127       5.582       22.579    6.613     29.192
==========  =========  =========  ==========  ==========  ========  ========  ========

The same runs at SS, the sign-off corner, are listed below in milliwatts.

==========  =========  =========  ==========  ==========  ========  ========  ========
Workload    Top        Top        Slices      Slices      Cells     SRAMs     Total
            cells      SRAMs      cells       SRAMs
==========  =========  =========  ==========  ==========  ========  ========  ========
workload    33.478     1.031      28.552      16.276      62.029    17.307    79.337
idle        2.060      1.031      1.113       2.062       3.173     3.094     6.267
one_port    11.117     1.031      7.958       5.580       19.074    6.612     25.686
==========  =========  =========  ==========  ==========  ========  ========  ========

The ratios against the specification's limits are judged at TT and are
listed below, with SS for comparison.

=================================  ======  ======  ======  ======
Ratio to full load                 Limit   TT      SS      Result
=================================  ======  ======  ======  ======
Idle, standard cells               15%     3.3%    5.1%    pass
One port, standard cells           40%     29.6%   30.8%   pass
One port, total                    40%     31.2%   32.4%   pass
=================================  ======  ======  ======  ======

Every SRAM figure is an estimate. The project's views of the kit's
typical-only macros charge 3.0 pJ an access of a 64x256 macro and 0.4 pJ an
access of a 64x21 macro, and the SS figures of the SRAMs are the typical
ones. The top's eight queue SRAMs draw only their leakage in every window,
so no workload wrote a line into a queue deep enough to reach them. The
activity of the idle run leaves 41% of the net time unknown, and the
one-port run 47%, against 9% in the full-load run, so those figures may be
low.

9 SRAM enables
==============

An SRAM's chip enable is asserted only in a cycle in which the macro is read
or written, and the memory test drives the enables through the wrapper's test
mux only in the memory-test mode. An idle stop therefore enables no SRAM, and
under load each enable is an access. The enables counted in the runs of
section 8 are listed below for the slices' 64x256 macros, summed over the
four slices.

============  ========  ========  =========  ==================================
Workload      Writes    Reads     Enables    Run
============  ========  ========  =========  ==================================
``idle``      0         0         0          dbea248, ``make workloads``, the
                                             bench's RTL run
``one_port``  870       828       1,698      as above
``workload``  10,934    10,108    21,042     as above
============  ========  ========  =========  ==================================

The 64x21 macros see the same writes and reads as the 64x256 macros beside
them. The testbench checks both rules on the RTL, and the counts above come
from its RTL runs with the workloads' seed. The idle run prints no count, and
it fails on any enable in its window. The netlist runs of the workloads end
at the window's end and print no count. In shift every enable is held low
(section 6.2).

10 Hand-off views
=================

``make handoff`` writes the views below into build/handoff, each from the
final routed database of its level and each in a session of its own. The
manifest build/handoff/manifest.tsv lists every view with its source
database, the commit and the step that wrote it.

===================================  ==================================================
File                                 How it is written
===================================  ==================================================
``port_slice/port_slice.lef``        abstract of the routed slice, with its signal
                                     and supply pins and obstructions on M1 to M6
``port_slice/port_slice_slow.lib``,  timing model of the routed slice with its routed
``_typical.lib``, ``_fast.lib``      parasitics, one session per corner, from the
                                     slice's constraints read alone and without input
                                     drivers, source latency 0
``ring_stop/ring_stop.gds``          merged GDS of the top, the four slices merged
                                     from a copy of the slice's GDS with renamed via
                                     cells, the SRAMs as empty named cells
``ring_stop/ring_stop.v``            final netlist of the top, with the slices and
                                     SRAMs as instances
``ring_stop/ring_stop.lef``          abstract of the top, 3,664 pins with ``VDD`` and
                                     ``VSS``, obstructions on M1 to M9
``ring_stop/ring_stop_slow.spef``,   one extraction each with the kit's rules, which
``_typical.spef``, ``_fast.spef``    hold a single corner, so the three files carry the
                                     same parasitics and differ only in the last digits
                                     of some values
``ring_stop/ring_stop_slow.lib``,    timing model of the top in function mode on that
``_typical.lib``, ``_fast.lib``      corner's SPEF and slice view, without input
                                     drivers, source latency 0
``ring_stop/ring_stop.func.sdc``,    each mode's constraints read on the built tree and
``.shift.sdc``, ``.mbist.sdc``       written out expanded, with the port delays
                                     referenced to the mean-arrival register and the
                                     input drivers kept
===================================  ==================================================

The views of the layout of dbea248 were written by ``make handoff`` on its
build. All 16 views of the list were written, and the manifest names
dbea248 for each, with no local changes.

The timing views are written without the input drivers, because the timing
model would otherwise count the driver into every arc. The top's timing views
hold the functional mode only, and the shift and memory-test modes are given
by their SDC files. The SRAMs have no
layout in the kit, so their cells in the GDS are empty, and their LEF
abstracts come from the kit. The timing of every SRAM arc rests on the kit's
typical corner at all three corners, with a derate of 10% each way in the
constraints.

11 Not analysed
===============

The items below were not analysed, or rest on estimates, on the layouts of
dbea248.

================================  =======================================================
Item                              Status
================================  =======================================================
Crosstalk                         no noise or crosstalk analysis was run, on the spine's
                                  ring buses or elsewhere
Electromigration                  no current density was checked (IC Power
                                  Distribution Challenges, section 2.2)
Dynamic drop and decoupling       only static drop was analysed, and the decap cells that
                                  fill the empty rows were not checked against any need
On-chip variation                 flat derates of 5% on cells and nets, and 10% on the
                                  SRAMs, and no variation by depth or distance
Parasitic corners                 one extraction serves every corner
SRAM timing and power             typical-only views, so every SRAM arc and every SRAM
                                  power figure is an estimate
Bumps and package                 bumps are ideal sources at their footprints, and no
                                  package resistance or inductance is modelled
Scan                              shift is simulated on every chain and timed flat,
                                  but no patterns or fault coverage exist
Sign-off                          the slice passes its whole run (SIGNOFF PASS), and
                                  the top's is open on its ring throughput goals
                                  (section 1.4)
Hand-off views                    all 16 views written by ``make handoff`` at dbea248
                                  (section 10)
================================  =======================================================
