=====================================
Scarba-RDR Ring Stop Data Router Plan
=====================================

1 Design
========

1.1 Function
------------

``ring_stop`` is the data router of one four-core stop on the processor's
bidirectional data ring. There are 12 stops on the ring. Each direction carries
one 320-bit beat a cycle, which is 32 GB/s at 1.0 GHz. The stop extracts beats
addressed to its cores, inserts their outgoing lines into free slots, and keeps
data supplied early by another cache in a speculative receive buffer until the
combined response for its tag is clean. A retry frees the line without a
delivery. The stop also decodes configuration packets that arrive on the ring
addressed to it.

What is seen at the ports and registers is specified in the interface
specification (doc/interface.rst). This plan gives the implementation, its
floorplan and its clocking, and refers to the interface specification by
section for ports, fields and ordering rules.

1.2 Levels
----------

The design has two levels in ASAP7. The hardened partition ``port_slice``
serves one core and is placed four times. It holds the core port, ECC
generation and correction, the tag tracker and the receive buffer. The top
level ``ring_stop`` holds the ring pipelines, extraction and insertion for both
directions, the two injection queues, the combined-response broadcast, the
configuration decoder, the reset registers and the clock root.

1.3 Clock and modes
-------------------

``fab_clk`` is the only clock. It runs at 1.0 GHz in function and in memory
test, and at 100 MHz in scan shift. Nothing in function is asynchronous. The
three modes ``func``, ``shift`` and ``mbist`` are set by ``scan_en`` and
``mbist_mode`` as in the interface specification, section 9.4, and the same
names are used by every constraint, configuration and run.

1.4 Status
----------

The RTL is frozen at commit 47f6522. From then on an RTL change needs a
reason from a report, a review or a failing test, written in its commit. Both
levels have been taken to GDS and through the sign-off command once, and the
figures measured so far are given with the commit that produced them. Planned
sizes are derived below from the kit's data and the planned cell counts,
section 7.6 gives what the first placement changed, section 7.7 what the
first routing changed and section 7.8 what the second pass changed.

2 Units and pipelines
=====================

2.1 Top level
-------------

The units of the top level are listed below.

=========================  ===================================================================
Unit                       Function
=========================  ===================================================================
Ring pipeline              three registers per direction (R1 at the entry edge, R2 in the
                           centre column, R3 in the spine towards the exit edge)
Extraction                 marks beats taken by a slice as they move from R1 to R2 or leave
                           R2, and discards configuration beats addressed to the stop while
                           it is in reset or memory test
Insertion                  fills a free slot at R2 from the head of the queue of that
                           direction, in the cycle the slot arrives
Reservation                reserves a slot after ``RESERVE_WAIT`` cycles of waiting and
                           fills it when it returns
Injection queue (two)      write buffer of two lines, two SRAM banks of 64 lines, line
                           headers in flip-flops, four-beat head buffer, round-robin
                           arbiter of the four slices and the configuration decoder
Response broadcast         edge registers for ``cresp_west_*`` and ``cresp_east_*``, fanned
                           out to the ``cresp_outer_*`` and ``cresp_inner_*`` pins of the
                           four slices
Configuration decoder      takes configuration beats addressed to the stop at R2, corrects
                           their data, and queues one response each as a fifth requester
Reset registers            one register each for ``rst_n`` and ``ring_rst_n``, used by every
                           unit of the stop and by the slices
Memory test controller     March C- test of the eight queue macros, starts and collects the
                           slices' controllers
=========================  ===================================================================

A beat sampled at the entry edge at edge k is in R1 in cycle k, in R2 in cycle
k+1 and in R3 in cycle k+2, so the transit is three cycles. The outer slices
of a direction take its beats from R1, and the inner slices take them from R2
(interface specification, section 4.2). Because an inner slice extracts at R2,
the slot it empties can be refilled from the queue in the same cycle. The
insertion mux and the reservation update sit on the path from R2 to R3.

A line from a slice passes the slice's ``tx_`` port into the write buffer of
its direction. Whenever the next beat in queue order is still in the write
buffer, it goes straight to the head buffer. Otherwise the write buffer
writes only the bank that the head buffer's read is not using, so the queue
sustains one write and one read a cycle. The arbiter grants whole lines and
moves to the next requester without a dead cycle. Once beat 0 of a line is
taken, ``tx_ready`` of that slice stays high until beat 1 is taken. Each
slice names the next beat of its queue and that beat's direction a cycle
ahead, so the queue of that direction can hold room for it and grant its
line in the cycle in which its beat 0 is taken.

2.2 Slice
---------

The units of the slice are listed below.

=========================  ===================================================================
Unit                       Function
=========================  ===================================================================
Egress path                core handshake, ECC generation, header, direction choice, ``tx_``
                           offer, completion of a half-sent line with a poisoned beat 1
Tag grant                  grants the lowest free line when an entry is free and the drain
                           window is over
Tracker                    ``TRACKER_ENTRIES`` entries, 64 lines, generation number, drain
                           window with held entries, response outcomes, delivery queue,
                           ``DROPS``
Receive input              input registers of both rx channels and of both response inputs,
                           the extraction decision and the ``rx_hold`` register
Staging                    ``STAGE_DEPTH`` places for each bank (an even number), filled from
                           either channel; the even and the odd places each load through one
                           input mux
Receive buffer             two banks of one 64x256 and one 64x21 macro each, behind the
                           ``sram_beat_bank`` wrapper
Bank schedule              one access per bank and cycle, delivery reads ahead of staged
                           writes
Ingress path               read data register, ECC correction, ingress register and
                           handshake
Configuration registers    the slice registers of the interface specification, section 8.3
Memory test controller     March C- test of the four slice macros
=========================  ===================================================================

The delivery path is the one timing loop that runs through both levels. It is
the pipeline of the interface specification, section 6.4. The beats of a line
are written into the banks as they arrive, in any order and from either ring
direction. A clean response with both beats written queues the delivery. The
bank schedule then reads beat 0 and beat 1 of the line in two cycles, and
delivery reads take priority over staged writes in each bank. The
``rx_hold`` rule comes from the pipeline model, which is described in the
models document, and the depth of eight places from the port's rate at 48
and 64 entries (section 9).

2.3 Latency budget
------------------

The three latencies that the specification limits are budgeted below.

=================================  =======  =====  =============================================
Path                               Planned  Limit  Note
=================================  =======  =====  =============================================
Combined response to first beat    6        7      one spare cycle, uncontended delivery
at the core port (cycles)
Ring transit, edge to edge         3        4      one spare cycle
(cycles)
Slot insertion                     0        0      decided in the cycle the slot is at R2
=================================  =======  =====  =============================================

The response loop is placed on the floorplan as shown below. Edge numbers
follow the interface specification, section 6.4.

=====  ===========================================  ============================================
Edge   Register loaded                              Placement and longest wire
=====  ===========================================  ============================================
k      edge response register                       end region at the response's edge
k+1    slice response input register                inner end of the far slices, about 430 um
                                                    along the spine with no logic on the way
k+2    tracker state and delivery queue             inner part of the slice
k+3    SRAM address and enable                      logic channel, past the bank 1 macro row
k+4    SRAM output                                  bank macros beside the logic channel
k+5    read data register                           logic channel
k+6    ingress register, after ECC correction       logic channel, under the ingress pins
=====  ===========================================  ============================================

The broadcast from edge k to edge k+1 is the longest route of the loop. It
runs from the west end region to the inner ends of slices 1 and 3, which lie
439 um from the west edge (section 7), and the same holds mirrored from the
east. The ingress register drives the core port through the port band
buffers within the 400 ps output budget.

3 Memories
==========

The stop has 24 macros, all from the kit's fakeram set, and each pair sits
behind the ``sram_beat_bank`` wrapper with its memory test mux. They are
listed below.

=============================  =====  ===========================================  =====
Use                            Level  Macros per bank                              Count
=============================  =====  ===========================================  =====
Receive buffer, two banks      slice  ``fakeram7_64x256``, ``fakeram7_64x21``      16
Injection queue, two banks     top    ``fakeram7_64x256``, ``fakeram7_64x21``      8
per direction
=============================  =====  ===========================================  =====

A 64x256 macro holds the data of one beat, and the 64x21 macro beside it holds
the 18 check bits, the poison bit and two flags of that beat. The 64x256 macro
is 33.25 x 46.8 um and the 64x21 macro is 5.51 x 11.2 um. Both block M1 to M4
and have their pins on M4 along one long side.

The kit ships no usable simulation model of these macros, so the project
writes its own (models/). The kit's Liberty files charge 2.69 pJ of clock
energy on every cycle, whether the macro is enabled or not. That would put 24
macros at 64.6 mW in every workload, idle included. The project therefore
builds Liberty views of both macros from the kit's files with a committed
script. The views keep the kit's timing and charge 3.0 pJ per access of a
64x256 macro and 0.4 pJ per access of a 64x21 macro, only in cycles with
``ce_in`` high. An SRAM enable is asserted only in a cycle with an access.

The kit's macro timing exists only at the typical corner. Every timing and
power figure that rests on it is an estimate, and sign-off applies its larger
derate to these views.

4 Clock tree
============

4.1 Distribution
----------------

``fab_clk`` enters at the middle of the north edge, in the centre column, and
its root buffer stands at the port. A trunk of buffers runs south from the
root to a hub at the middle line of the spine, and from the hub west and east
along that line to the clock pins of the slices, which sit at the middle of
each slice's spine edge. Two repeaters on each side, 124.5 um apart, carry
the trunk from the hub to the slices' pins, and the last of them drives the
two pins of its side and nothing else. The trunk runs on M6 along the spine
and M7 across it, at the layers' default width and spacing.

The other sinks hang from branches of the trunk, each of which ends in a tap
buffer at the middle of the sinks that it feeds. The tree builder builds the
trees below the taps, from the deepest clock gates up, so that each level is
balanced against the trees that already stand behind its gates. The taps are
listed below with the positions of the first trunk build.

==========================  ==================================  ======================  ==========================
Tap                         Sinks                               Position (x, y in um)   Fed from
==========================  ==================================  ======================  ==========================
``slice0``, ``slice2``      clock pins of slices 0 and 2        152.1, 97.2 and 59.4    last west repeater
``slice1``, ``slice3``      clock pins of slices 1 and 3        649.9, 97.2 and 59.4    last east repeater
``column_nw`` to            registers and clock gates of each   middle of the           column branch of the hub
``column_se``               quarter of the centre column        quarter's sinks
``west_spine``,             R3 of each lane, in the spine       222.2, 93.8 and         branch at the first
``east_spine``              between column and end region       593.5, 92.9             repeater of the side
``west_end``, ``east_end``  R1 and the edge response registers  14.8, 83.4 and          branch at the first
                                                                785.7, 87.1             repeater, then a repeater
                                                                                        every 65 um or less
``sram_cw0_data`` and the   one SRAM clock pin each             at the pin              SRAM branch of the hub
other seven SRAM taps                                                                   for its half
==========================  ==================================  ======================  ==========================

The slices are reached first, because their own trees are the longest. Once
the trees below the taps are built, every other tap is delayed by buffers
ahead of its tap buffer until the mean late arrival at its sinks at the slow
corner equals that of the slices' registers, within 6 ps or the part of a
buffer that would overshoot. A slice's registers count as clocked at the
arrival at its pin plus the middle of the insertion delays that its slow
timing view states, at the slew at the pin, with the 5% late derate of the
top's own cells. For the view of 7a0f47d that middle is 279 ps at the pin
slew of about 57 ps that the trunk gives (197 ps to the earliest register
and 361 ps to the latest).
The SRAMs are matched to the registers in the same way. The matching is
made again on the global routes, and once more on the detailed routes with
the router's extraction before the routed repair, first bringing the four
slices to the latest of them and then every other tap to the slices'
register mean, because the global-route estimate of the trunk can be 45 to
50 ps off (Top Clock Corners run record). On the detailed routes each
tap's arrival is taken with the difference that sign-off's parasitics add
to the router's extraction at that tap (11 to 32 ps at the slices' pins,
14 to 24 ps at the end taps, within 5 ps at the column's taps), and the
routed repair times the slices' input checks with that difference at
their clock pins (Top Corner Routing run record, section 6.3). The matched
arrivals are measured on the routed layout in section 4.4.

4.2 Slice root gate
-------------------

Each slice has a root clock gate at its clock pin, so an idle slice stops its
whole tree. The gate is open in every cycle in which one of the conditions
below holds.

==============================================  ============================================
Condition                                       Reason
==============================================  ============================================
any line in use, or any entry allocated         a delivery or a response is still owed
any input register, staging place, delivery     work is in flight inside the slice
queue or pipeline stage holds something
a beat in the slice's rx input registers        the tracker looks it up in this cycle
a response in the response registers            its entry may be in this slice
``core_egress_valid`` or ``core_tag_valid``     tags are requested by the core, so a
high in the cycle before                        request wakes the slice
``cfg_valid`` high in the cycle before          the slice makes the access in this cycle
``rst_n`` or ``ring_rst_n`` low, or low in      synchronous reset needs clock edges
the cycle before
``mbist_mode`` high                             the memory test runs on the gated clock
drain window open                               the window is counted on the gated clock
==============================================  ============================================

The gate sees the clock about 280 ps ahead of the registers behind it, so
only the top's two reset registers and registers on the clock ahead of the
gate reach its enable directly. The
status flags act through a register that also holds the gate open for one
cycle after the last cause, which is enough because a flag can only rise at
an edge that something arriving or an earlier flag opened. The response
registers, the rx input registers and the registers of the core valid
signals and ``cfg_valid`` run on the clock ahead of the gate, on a branch that
the tree balances with the rest, and wake the gate in the cycle after an
arrival. Core ready is held low while the gate is closed, so a request after
an idle period waits one cycle. A grant raises
the line count at an edge after which the gate may close, which is harmless
because the grant is complete. The slice never offers a tag on its own,
because a standing offer would hold the gate open in idle.

4.3 Register group gates
------------------------

Below the root gate, and in the top, register groups are gated by their load
enables, with the reset in each enable. At least 90% of the flip-flops of each
level are behind a gate. In the top, the data and header bits of a ring
register load only when the incoming slot is valid, and the reservation fields
have their own enable, so an empty ring clocks almost none of its 1,920 ring
register bits. The write buffers, head buffers and line headers load only on
writes.

Every gate is the ICG cell behind the ``clock_gate`` wrapper, with its test
enable on ``scan_en``, so all gates are transparent in scan shift. The kit's
DC variants of the cell are barred at both levels, because they need 85 to
95 ps of enable setup at SS against 46 to 55 ps for the others, which the
root gate's enable from the pins cannot spare. The kit's
stock flow settings exclude the ICG and scan flip-flop cells, so the project's
synthesis settings allow the SDFH and ICG cells again.

4.4 Trees as built
------------------

The trees below the taps and the slice's own tree are built by the flow's
tree builder, with the wires estimated on M5. The SRAMs' clock pins are
taken off the clock net before the tree is built. In the top each SRAM has a
tap of its own (section 4.1). In the slice each then gets its own BUFx12f at
the pin, fed from the branch two buffers below the root gate, so that each
SRAM is clocked a little ahead of the staging registers that write it and
meets its 50 ps input hold without hold buffers. The slice's clock pin
drives the root gate and the response branch beside it through one
BUFx12f, so that the slew that the top delivers acts on a common path and
the slow view states the slice's own minimum period (Hold Buffers run
record, section 5). The figures below come from the tree builder's reports
and the tap matching of the runs named, and the hold buffers are those left
in the final netlist. The top's figures before the trunk are those of the
second pass.

==========================  ====================  ====================  ======================
Figure                      Slice (46a6d6a)       Top, second pass      Top with the trunk
                                                  (a189eeb)             (42e7cd2)
==========================  ====================  ====================  ======================
Sinks                       8,074                 10,118, the four      8 trees below taps,
                                                  slice clock pins      4 slice pins, 8 SRAMs
                                                  among them
Tree cells                  417 buffers, 364 at   540 buffers, 439 at   11 trunk, 16 tap and
                            the leaves, and the   the leaves            171 matching buffers,
                            pin and SRAM buffers                        628 below the taps
Levels from the clock pin   5 to 7                5 to 16               4 buffers to the slice
                                                                        pins, up to 6 below a
                                                                        tap
Insertion delay, late at    269.4 to 287.9 ps     269.7 to 588.0 ps     531.8 to 552.6 ps at
SS, tree step                                                           the taps' registers
Skew at the sinks           18.5 ps               318.3 ps, slice       20.8 ps between taps,
                                                  clock pins included   up to 11.7 ps in a tap
Largest slew at a register  45.8 ps               82.5 ps               39.8 ps
Hold buffers                1,435                 13,753                8,620
==========================  ====================  ====================  ======================

In the slice the root gate sits at the clock pin and the group gates below
it, as section 4.2 describes, and the leaf clusters hold up to 32 sinks
within 40 um. In the top the slices' clock pins lead the top's registers by
the slices' stated insertion delay, so that the registers of both levels
sit at one mean arrival on the tree step's estimate. On the routed layout
the trunk's long wires come out slower than that estimate, and the taps
spread over 90 ps at SS: the end regions are 30 to 50 ps after the slices
and the column 25 to 45 ps before them (Top Clock Trunk run record, section
4). In the flat timing of that layout the means of the port registers on
the two sides of the slice pins lie 1.4 ps apart at SS, and the skew at
those registers is 91.7 ps at SS and 94.8 ps at FF.

5 Reset
=======

Both resets are synchronous and active low, because the scan flip-flops have
no reset pin. ``rst_n`` and ``ring_rst_n`` are each sampled into one register
at the top, and every unit and slice uses those registers, so all leave reset
in the same cycle. Both resets are asserted together at power-up across the
whole ring.

``rst_n`` alone resets the stop's own logic. The ring registers keep passing
beats, configuration beats addressed to the stop are discarded, and its
slices still extract the data beats addressed to them. The egress path
beyond the core port and the injection path keep running, so lines already
accepted still leave. A line that was half sent when ``rst_n`` fell is
completed with a poisoned beat 1. ``ring_rst_n`` is asserted only with
``rst_n``, at every stop together at power-up, and clears the ring's valid and
reservation bits, the egress and injection paths and the configuration
decoder. The full rules are in the interface specification, section 9.1.

Each slice keeps a 4-bit generation number that advances at the end of every
``rst_n`` and is cleared only when both resets are low. Granted tags carry it.
An entry that waits for a response or a beat when ``rst_n`` falls is held with
its line through the reset and takes its own messages by line. The drain
window after ``rst_n`` lasts 256 cycles and then until every held entry has its
response and promised beats, and only then are the held lines granted again.
A line is so never granted while a message of its previous tag can still
arrive, whatever the message's delay (interface specification, section 9.2).

Memory test is entered and left only through ``rst_n``. While ``mbist_mode``
is high the functional logic is held in reset, so no test pattern is ever
delivered as data. Every reset is tested alone, in mid-traffic, and with an
access in the first cycle after it ends.

6 Test
======

6.1 Scan
--------

The design uses full mux-D scan with the kit's SDFH flip-flops. Flip-flops are
swapped to scan cells after the floorplan, and chains are ordered by placement
after global placement. The top has 48 chains. Chains 0 to 39 run through a
segment of top flip-flops and then through one of the ten chains of a slice,
as in the interface specification, section 10. Chains 40 to 47 hold top
flip-flops only. At both levels the flip-flops behind one clock gate follow
each other within windows of 40 rows, so that few shift paths cross between
gated branches and their skew. Ordered by location alone, two thirds of the
top's hold buffers and 4,772 of the slice's 8,267 sat on scan inputs
(Second Pass run record, section 3.1, Hold Buffers run record, section 3.1).

No chain may exceed 1,000 flip-flops. With about 9,000 top flip-flops spread
over 48 chains, a top segment is about 190 long, so a slice chain may hold
about 800 and a slice about 8,000 flip-flops. Shift runs at 100 MHz with 4 ns
input and output budgets. A scan shift simulation passes a pattern through
every chain of the final netlist.

6.2 Memory test
---------------

Each level has a March C- controller, the ``mbist_march`` module used at both
levels, which tests every macro of its level through the wrapper's test mux.
March C- makes ten accesses per word, 640 cycles for a 64-word macro, and the
macros of a level are tested together. The top's controller starts the slices' controllers
at ``mbist_start``, starts its own queue macros only once the injection path is
empty, and reports one done and one fail bit. The whole test takes fewer than
2,000 cycles. It is shown passing in simulation of the final netlist.

7 Floorplan
===========

7.1 Strip
---------

The block is a strip between the north and south core rows, with its long side
east to west. From north to south it holds a port band, the north slices, the
spine, the south slices and a second port band. From west to east it holds an
end region, slices 0 and 2, a channel, the centre column, a channel, slices 1
and 3 and the other end region. The regions are listed below with their
planned positions. Each slice outline is rounded by the floorplan script to
whole 0.27 um rows and whole M4 and M5 tracks.

=====================  ==============  ===================  ============================================
Region                 Size (um)       Lower left (um)      Content
=====================  ==============  ===================  ============================================
West end region        12 x 148        0, 0                 clockwise R1, counter-clockwise R3, west
                                                            response register, west ring and response
                                                            pins
Slice 0 (R0)           250 x 55        12, 89               core 0
Slice 2 (MX)           250 x 55        12, 4                core 2
West channels          6 x 55          262, 4 and 262, 89   top buffers for the slices' inner ends
Centre column          165 x 148       268, 0               eight queue macros, R2 of both directions,
                                                            write and head buffers, line headers,
                                                            arbiters, configuration decoder, clock root
East channels          6 x 55          433, 4 and 433, 89   as the west channels
Slice 1 (MY)           250 x 55        439, 89              core 1
Slice 3 (R180)         250 x 55        439, 4               core 3
East end region        12 x 148        689, 0               counter-clockwise R1, clockwise R3, east
                                                            response register, east ring and response
                                                            pins
Spine                  length x 30     0, 59                ring buses, repeaters, response broadcast
Port bands             length x 4      0, 0 and 0, 144      core port buffers
=====================  ==============  ===================  ============================================

The strip is therefore 701 x 148 um, about 4.7 to 1, with an area of
0.104 mm2. The sizes are derived in the sections that follow, and section 7.6
gives the sizes that the first synthesis and placement settled.

7.2 Slice
---------

The slice height follows from the 64x256 macro. It is 46.8 um tall, it cannot
be turned because its pins are on M4, and it blocks M1 to M4. Beside the macro
row the slice keeps about 30 cell rows of 0.27 um, which is 8.1 um, for the
staging flops, repeaters and the signals that must pass the macros on M2 and
M4. The height is 46.8 + 8.1 = 54.9 um, about 55 um.

The first plan's 50 um slice left about 710 horizontal tracks past a macro
row while up to 658 signals had to pass one. At 55 um, M6 gives 55 / 0.064 =
859 tracks over the full height and M4 gives 8.2 / 0.048 = 170 tracks beside
the macro, about 1,030 before the grid's M6 stripes. Pins are placed so that
each macro row is passed by one 320-bit rx bus and a few tens of control
signals, about 400 at most, which is under 40% of those tracks. The slice
grows if global routing of the slice overflows.

The slice length follows from its area at 52% start utilization of cells and
macros. The four macros take 2 x 33.25 x 46.8 + 2 x 5.51 x 11.2 = 3,236 um2.
The 24,000 planned cells take about 3,840 um2 at an assumed 0.16 um2 a cell,
since a scan flip-flop is 0.36 um2 and a small gate 0.06 to 0.09 um2. The
slice area is (3,236 + 3,840) / 0.52 = 13,600 um2, which at 55 um tall is
about 250 um long. The cell area is replaced by the first synthesis.

From the outer end inward the slice holds the bank 0 macros with their pins
facing inward, a logic channel of about 40 um for staging, the bank schedule
and ECC correction, the bank 1 macros with their pins facing that channel,
and then the tracker, the egress path and the inner-end pins. The macros sit
against the core-side edge, and the cell rows lie between them and the spine
edge. The stock macro halo of 10 um would fill those rows, so the floorplan
sets a halo of a few rows instead.

The pins are placed so that only one rx bus passes a macro row.
``rx_outer_*`` is on the spine edge over the logic channel, next to the
staging that it feeds. ``rx_inner_*`` and ``cresp_inner_*`` are on the inner
end, and ``tx_*`` on the spine edge beside the configuration pins. ``cresp_outer_*`` is on the spine edge beside ``rx_outer_*``.
The ingress pins are on the core edge over the logic channel, and the egress
and tag pins on the core edge beyond bank 1. ``fab_clk`` is at the middle of
the spine edge. The configuration, reset, strap, scan and memory test pins are
on the spine edge next to the inner end. Only the inner rx bus passes a macro
row, the bank 1 row on its way to the staging in the logic channel.

7.3 Spine
---------

The spine carries the 640 bits of the two ring directions and about 60
control bits from end to end. These run on the horizontal layers M4 and M6,
whose ASAP7 pitches are 0.048 um and 0.064 um. That gives 1 / 0.048 + 1 /
0.064 = 36.5 tracks per um of spine width, and at 65% use 23.7 signals per um.
The 700 bits need 700 / 23.7 = 29.5 um, so the spine is 30 um wide and uses
64% of its tracks. The spare tracks take the via stacks of the top's power
grid and the taps into the slices and the centre column. The spine holds the
top's own rows of repeaters and broadcast buffers, so it is not one of the
plain channels that the specification limits to 12 um.

7.4 Height and length
---------------------

The strip height is the sum of two port bands, two slices and the spine, 4 +
55 + 30 + 55 + 4 = 148 um. A port band is 4 um, about 15 rows, because a
slice's metal reaches only its own edge and every core port needs a top
buffer. Along the length the slices take 2 x 250 um, the end regions 2 x 12 um
and the channels 2 x 6 um, 536 um in all. A strip of about 700 um keeps the
outline near 5 to 1 and leaves about 165 um for the centre column, which gives
701 um in all.

The end regions are 12 um wide, which holds the 640 R1 and R3 flip-flops of
an edge (about 230 um2) and their input and output buffers. Each short edge
carries 659 pins, two ring buses and one response, on M4 and M6, which offer
about 3,080 and 2,310 tracks over its 148 um. The channels are 6 um wide, within
the specification's 12 um, for the top's buffers at the slices' inner-end
pins.

The centre column is 165 x 148 um, 24,420 um2. Its eight macros take
6,471 um2. Even if all of the top's roughly 9,000 scan flip-flops sat there,
they would take about 3,300 um2 at 0.36 um2 each, so the column starts near
40% full. In each half of the column the two 64x256 macros of one
direction face each other across a logic channel, the clockwise pair north of
the spine and the counter-clockwise pair south of it. The flip-flop groups sit
at the spine crossing.

7.5 Orientation and pins
------------------------

Slice 0 is north-west (R0), slice 1 north-east (MY), slice 2 south-west (MX)
and slice 3 south-east (R180). Slice n serves core n. Short-edge pins are on
M4 only and long-edge pins on M5, so a mirrored copy keeps its pins on the
top's tracks. The busiest short edge of a slice is the inner end, whose 339
pins (``rx_inner_*`` and ``cresp_inner_*``) take every second one of its
1,147 M4 tracks over 32.5 um. The top's ring and response pins are on the short edges, and
each core's port pins are on the long edge at that core's position. The
floorplan check script holds the placed design to these sides, layers and
orientations, to the utilization and to the keep-outs.

7.6 Sizes after the first placement
-----------------------------------

The first synthesis and placement changed the plan in four places. The
figures below come from the placement at commit 80c8008, which the run
records describe.

* The slice's own logic synthesizes to about 28,000 cells, 8,065 of them
  flip-flops, against the estimate of 24,000. The receive path holds 70% of
  the flip-flops. With a 40 um logic channel its staging spilled past the
  bank 1 row, and the congestion estimate overflowed by 10,900. The floorplan
  script now sizes the channel by the receive path's share of the cells, 136
  to 138 um, and the slice is 269.784 x 55.080 um at 51.9% start
  utilization.
* The slice's M6 straps are 10.8 um apart, so that the inner rx bus crosses
  the bank 1 row between them.
* The strip is 741.096 x 147.960 um, 5.01 to 1. The spine is 29.16 um and
  each port band 4.32 um, chosen so that the origin of every slice copy falls
  on the 2.16 um grid on which the rows and the M4 and M5 tracks of every
  orientation agree. The positions in section 4.1 are still those of the
  planned 701 um strip.
* The top's congestion estimate overflowed by 5,806 with that spine, because
  beside the end regions it also carries two slices' rx_outer buses, and
  beside the centre column the rx_inner buses, about 1,300 wires where
  section 7.3 counted 700. The spine is now 37.8 um and the channels
  11.664 um, the placement legalizes the top's repair buffers off the slices
  and SRAMs, and the strip is 754.056 x 156.600 um (4.82 to 1). The estimate
  fell to 899 overflows at +60.9 ps of placed setup slack.
* R3 cannot sit in the end region. The insertion at R2 decides the slot in
  the cycle it arrives, and with R3 at the edge the path from a slice's
  ``rx_hold`` through the insertion mux to R3 missed by 96 ps. The
  placement holds R3 in the spine between a quarter and 0.6 of the way from
  the centre column to the edge, where both that path and the one from R3 to
  the ring output meet. R1 and the edge response registers stay in the end
  regions.

7.7 Changes for routing
-----------------------

The first routing of both levels changed the floorplan in the places listed
below. The run records describe each failure and its fix.

* Every pin of the 64x256 macro lies on one edge on M4. The 64x21 macro that
  stood against that edge left nine pins without router access, so each
  64x21 now stands 2.16 um off its 64x256, with a soft placement blockage
  in the gap. The gaps take 4.32 um from the slice's logic channel, and the
  same gaps are kept in the centre column.
* The slice's core pins take every third M5 track. At every second track
  the router's M4 stubs to neighbouring pins broke M4 spacing at the core
  edge, where the macros reach the edge.
* The outgoing beats (``tx_*``) leave on the spine edge beside the
  configuration pins, both rows at every third M5 track for the same reason
  as the core pins, and the inner end keeps ``rx_inner_*`` and
  ``cresp_inner_*`` at every second M4 track. With all 662 inner-end pins
  on every M4 track, the top's router found more nets than tracks at each
  slice's inner end.
* The slice's M6 straps start at 0.3 um, so that the last VSS strap fits
  below the core edge. Without it the rows along the core edge dropped 2.4%
  on VSS.
* The slice abstract keeps its shapes, grown until they merge, instead of
  blocking each layer over the whole slice, which also covered the pins.
  Mirrored SRAMs at the top move up by 24 nm, which puts their M4 pins on
  the top's tracks.
* The centre column is 205.416 um wide, with an 80 um channel between the
  queue banks, and the end regions are 16.416 um wide. At 165.24 um the
  column's spine band overflowed global routing (7,241 of 12,915
  overflows), and the 12.096 um end regions could not turn the ring pins
  beside the slices into the spine. The strip is 802.008 x 156.600 um,
  5.12 to 1, with slices of 270.216 x 55.080 um.

7.8 Changes of the second pass
------------------------------

The second pass changed the floorplan in the places listed below. The Second
Pass run record describes each failure and its fix.

* The slice's M5 pins keep the wide-metal spacing of M5 (0.072 um) and one
  more track off each strap pair, so a pin centre stays 0.132 um off a pair.
  At 0.072 um pdngen stopped the VSS straps one row short of the core edge,
  and that row's rail dropped 1.36% between the two points that fed it.
* Routing obstructions on M3 and M5 cover the 0.4 um beside the slice's
  inner-end pin row. With vias under and over some of those pins, the
  abstract closed six pins of each mirrored slice in, and the top's router
  found no access to them.
* Each lane's R2 registers are held in an 80 um region of the centre column
  on the side of the slices they feed, ending 20 um short of the column's
  edge. The clockwise R2 had been placed 230 um from its slice pins.
* The slices are merged into the top's GDS from a copy of the slice's GDS
  whose via cells are renamed. Both levels name their vias by cut pattern
  alone, and the merge joined the top's via cells with the slice's, which
  drew the union of both enclosures inside the slice.

7.9 Changes of the closure
--------------------------

* Each queue's head entries and the insertion muxes ahead of R3 are held
  in a 60 um region of the column beside the spine, on the side of the
  slices that the lane feeds, and each lane's R2 region ends where that
  region begins. Left free, the clockwise head settled at the east
  channel's mouth over slice 1's inner-end corner, where the top's
  detailed routing left its markers in every run; held, the routed top
  keeps no marker (Top Corner Routing run record, section 6).
* A deeper spine taken from the port bands (2.16 um bands, a 42.12 um
  spine) shortened the wire by 6% but moved the slices off the M6 grid
  that they share with the top, since 2.16 um is 33.75 M6 pitches, and the
  routing then left markers along the south slices' spine edge. The bands
  stay 4.32 um.
* The regions hold their members through global placement only, and are
  dropped before the placement is legalized. The legalizer and the tree
  builder keep every cell that is not a region's member out of the
  region, inclusive or not, so the queue heads' clock leaf buffers stood
  on the head regions' edges, up to 22 um from their sinks, and one entry
  missed the clock slew limit. Dropped, the leaves stand within 3 um of
  their sinks, the top needs 48,717 placed cells instead of 52,469, and
  its sign-off slack is met (Top Clock Balance run record, run J1).
* Feeding the column's taps over a 124 um detour of trunk wire, so that
  their path would scale with the corner like the slices', moved the
  slices' core inputs from a hold margin to a setup miss, and their
  window between setup at SS and hold at FF stayed about 4 to 5 ps wide
  (run J2). The column stays fed from the hub.

8 Power grid
============

8.1 Structure
-------------

Each slice routes signals on M1 to M6 and brings VDD and VSS out on M6
stripes over its whole area. The top routes signals up to M7 and builds its
grid on M7, M8 and M9. M7 stripes drop onto the slices' M6 stripes, and in the
top's own regions via stacks join the cell rails to M7.

The bumps form a 50 um array over the strip, with 16 columns of alternating
rail in three rows, 48 bumps in all and 24 a rail. Neighbouring bumps of
either rail are 50 um apart, and the columns of one rail 100 um. M9 keeps a
stripe every 25 um in the order VSS, VDD, VDD, VSS, and a bump column stands
on every second stripe, so that each stripe without a bump lies 25 um from a
bump column of its own rail. Under each 16 um pad four 2 um M9 stripes take
the bump's current, and M8 carries it across the strip with a stripe of each
rail every 5.4 um. The bump map is given in the Integration Datasheet, section
7.2, and stripe widths and pitches are set in the grid script.

With this grid (702b409, Top Bump Array run record, run P2) the top's worst
static drop at 1.25 times full load was 0.998% on VDD and 1.019% on VSS, and
with the slice's own drop added 1.637% and 1.553%. At the sign-off load the
top dropped 0.711% and 0.731%. These are estimates from a trial build of
the grid, with the SRAMs at the figures of section 8.3.

8.2 IR drop budget
------------------

Static drop is analysed hierarchically, from the top to the partition, against
DC currents taken from simulation of the full-load workload. This follows the
practice of IC Power Distribution Challenges, section 2.1, in which the top
grid feeds the blocks and each block's current is abstracted from logic
simulation. The top is analysed with each slice as a load at its M6 pins, and
each slice with its pins held at the supply.

The drops of the two levels add. The specification's limit of 3% per rail at
1.25 times full-load power is split as shown below. Static drop scales with
current, so the limits at the measured full-load power are the shares divided
by 1.25.

=======  ==========================  ===========================
Level    Share at 1.25 x full load   Limit at measured full load
=======  ==========================  ===========================
Top      2.25%                       1.8%
Slice    0.75%                       0.6%
Sum      3.0%                        2.4%
=======  ==========================  ===========================

8.3 Full-load currents
----------------------

In the full-load workload both ring directions are full, every beat is
extracted here and its slot refilled, and the traffic is spread evenly over
the four ports. Each slice then writes and reads 0.5 beats a cycle, so each
of its four macros makes 0.5 accesses a cycle. Each queue bank makes one
access a cycle. For IR analysis a macro is taken at 3.0 mW or 0.4 mW per
access a cycle. The 24 macros then draw as much as eight pairs at one access
a cycle, 8 x 3.0 + 8 x 0.4 = 27.2 mW, or less where the queue bypass saves
accesses. The standard-cell power of the workload came to 76.3 mW at TT on
the final netlists of dbea248 (``make power-ratio``). IR maps at 1.25 times
load are made for hand-off.

9 Sizing parameter
==================

``TRACKER_ENTRIES`` sets the entries of one port's tracker. It was planned at
48, and the specification accepts 32 to 64. The first synthesis counted
28,621 cells for a slice at 32 entries, 30,204 at 48 and 31,225 at 64, so it
is set to 32, the value nearest the estimate of 24,000 cells (first synthesis
record). ``TAG_LIMIT`` can lower the entries in use at run time.

A port's throughput goal is 0.96 x ``TRACKER_ENTRIES`` / 96 lines a cycle,
measured with combined responses 96 cycles after the grant, and at most
0.96 x 0.5 = 0.48 lines a cycle, because a port moves one beat a cycle and so
delivers at most 0.5 lines a cycle. The goal is therefore 0.32 at 32 entries
and 0.48 from 48 entries up. The 96 cycles are the fabric's response time
from the grant at the core port to the combined response at the stop's edge.
The stop's own pipeline comes on top of them: the response register at the
edge, the tracker's response register, the release of the entry and the
grant register of the next tag. An entry therefore cycles in at most
96 + 4 = 100 cycles, and ``TRACKER_ENTRIES`` / 100 = 0.96 x
``TRACKER_ENTRIES`` / 96 is the rate that a port must sustain. The design
holds an entry for the response delay plus three cycles, so a port can reach
32 / 99 = 0.323 lines a cycle at 32 entries, and the bench's port run
measures 0.3200 against the goal of 0.32.

From 48 entries up the receive staging also limits the rate. The delivery
reads then take each bank about every other cycle, and a bank writes a
staged beat only in a cycle without a read, so the staging must absorb the
bursts of both channels. The slice's port-rate bench (``make port-rate``:
one slice, code 3 responses 95 cycles after each grant at the slice's pins,
both beats 1 to 20 cycles after the grant on random rx channels, 6,000
cycles measured after 6,000 of warm-up) gives the rates below for seeds 1
to 3, with six places on the RTL of 9ed8102 and with eight at 786693d. Six
places a bank stayed below the goal at 48 and 64 entries, so the slice has
eight.

=========  ======  ================  ================
Entries    Goal    Six places        Eight places
=========  ======  ================  ================
32         0.32    0.3253            0.3253
48         0.48    0.4683 - 0.4702   0.4835 - 0.4840
64         0.48    0.4718 - 0.4773   0.4855 - 0.4858
=========  ======  ================  ================

The whole accepted range of 32 to 64 entries therefore meets the goal.

10 Budgets and measured figures
===============================

10.1 Cells
----------

The specification's cell counts are estimates made before the RTL (about
24,000 a slice and 17,000 of the top's own, 113,000 as placed). The plan
takes the synthesized counts in their place, because the logic that sets
them is what the function needs. The slice's receive staging and ingress
correction hold most of its 9,213 flip-flops, and its count barely moves with
``TRACKER_ENTRIES`` (section 9). The staging has eight places a bank so that
a port meets its rate goal, and each bank's even and odd places load through
one input mux each. The top holds 10,115 flip-flops in its ring pipelines,
queues and line headers. The planned and measured counts are listed below
from the build of dbea248 (``make cell-classes-LEVEL``, and the sign-off
command's ``synth_cells``).

=====================  ==============  ===================================================
Level                  Planned cells   Measured
=====================  ==============  ===================================================
Slice                  28,200          27,005 synthesized, 35,905 routed (3,065 hold
                                       buffers)
Top, own logic         25,700          25,767 synthesized, 47,906 routed (17,431 repair
                                       and 3,859 hold buffers, 643 clock tree)
Stop, as placed        138,500         191,526 routed
=====================  ==============  ===================================================

Layout adds the clock trees, the port and repair buffers and the hold
buffers, 8,900 cells in the slice (33%) and 22,139 in the top (86%). The
synthesized counts move with each RTL change. The tracker, the staging and
the ECC are the largest units of the slice.

10.2 Bench figures
------------------

The top-level testbench prints the figures below, and the top's limits hold
goals on them. A line ``FIGURE name value`` becomes the figure ``bench_name``.

=====================================  ============  ======================================  ==============
Printed figure                         Run           Goal                                    Measured
=====================================  ============  ======================================  ==============
``ring_cw_gbytes_per_s``               workload      at least 31.9                           27.78 (missed)
``ring_ccw_gbytes_per_s``              workload      at least 31.9                           28.03 (missed)
``ring_cw_rotation_gbytes_per_s``      workload      none                                    31.98
``ring_ccw_rotation_gbytes_per_s``     workload      none                                    32.00
``port_lines_per_cycle``,              port_peak     lines x 96 / entries at least 0.96      0.960
``tracker_entries``
``cresp_to_ingress_cycles``            every run     largest value at most 7                 6
``ring_transit_cycles``                every run     largest value at most 4                 3
=====================================  ============  ======================================  ==============

The measured values come from the bench at 786693d. A ring figure is the
lower of the direction's extraction and refill rates, at 32 bytes a beat.
The workload run keeps both directions full of beats for this stop and every
core's egress port busy. In its first 3,000 measured cycles each core
alternates the directions line by line, over a fixed rotation of hop counts
and then with a random hop on each side; this gives the rotation figures. In
the next 1,500 cycles, after 300 to settle, each line's destination is drawn
at random from the other eleven stops, independently of the line before;
this gives the goal figures, and misses them. A slice sends its lines
in the order it took them across both directions, and each injection queue
takes one beat a cycle, so a direction whose queue drains while the slices
hold lines for the other, full, direction is not refilled in time. A figure
printed by the workload run takes precedence over other runs, so only
port_peak prints ``port_lines_per_cycle`` and ``tracker_entries``.

10.3 Targets and how they are measured
--------------------------------------

The specification's targets are listed below with the check that measures
each. Where the sign-off command does not measure a target, a project script
does, on the final netlists and with the activity of the named bench runs.

=========================================  =========================================  ==============
Target                                     Measured by                                Result
=========================================  =========================================  ==============
Setup at SS 0.63 V 100 C with OCV, hold    sign-off timing checks, every mode         see README
at SS and FF
Full-load power                            sign-off power check, workload run         see README
Static IR drop, 1.8% top and 0.6% slice    sign-off IR check, workload run            see README
IR maps at 1.25 x full load                project IR map script                      see README
Idle standard-cell power at most 15% of    project power ratio script, idle and       see README
full load                                  workload runs
One port at full rate at most 40% of       project power ratio script, one_port and   see README
full load                                  workload runs
SLVT at most 25% of cells                  project cell count script                  see README
At least 90% of flip-flops gated           project gating script                      see README
No SRAM enable in idle, enables equal      project SRAM activity check, idle and      see README
accesses under load                        workload runs
Flat timing, skew and insertion delay      project flat timing script                 see README
across both levels
Every scan chain shifts                    project scan shift simulation              see README
No control output unknown after reset      project four-state reset simulation        see README
Memory test passes on the final netlist    mbist run on the final netlist             see README
=========================================  =========================================  ==============

The results of the first full pass, with the commit and run of each, are
kept in the README's target table. Until a target is met its miss stands in
signoff/pending with its best figure.
