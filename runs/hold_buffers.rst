================================================
Hold Buffers and the Slice View's Minimum Period
================================================

1 Runs
======

The slice was rebuilt twice with ``make layout-port_slice THREADS=4`` from the
RTL of 040c8c0, once with the hold changes of section 3 alone and once with
the clock pin buffer of section 5 as well, which is the layout of 46a6d6a.
Its views were written with ``make abstract-port_slice`` and its setup, hold
and electrical checks were run by the sign-off command into
``build/signoff/port_slice.hold1``. Cells were counted with
``make cell-classes-LEVEL`` on the routed databases. The top was not rebuilt:
its counts are those of the a189eeb database, read as it stands.

The slice's runs are listed below. Setup and hold are the flow's final report
at the slow corner on extracted wires.

=================  ==================================================  =======  ======  =======  ============
Layout             Change                                              Placed   WNS ps  Hold ps  View period
=================  ==================================================  =======  ======  =======  ============
7a0f47d            second pass                                         42,063   +10.8   +10.5    1,023.8 ps
work tree,         delay cells free, SRAM clock buffers, scan chains   35,138   +22.7   +11.4    -
46a6d6a            by clock gate
46a6d6a            the same, and a buffer at the clock pin              35,064   +11.5   +12.0    988.5 ps
=================  ==================================================  =======  ======  =======  ============

2 Hold buffers by endpoint
==========================

Each hold buffer was followed through the buffers after it to the pins that
it serves, and counted once, in the first of these classes that one of them
has: an SRAM input, a scan input (SI), a port (a path from an input port or to
an output port), the input pin of a slice (top only) and any other pin. The
counts on the databases before and after are listed below.

=================  ==============  ==============  ==============
Endpoint class     Slice 7a0f47d   Slice 46a6d6a   Top a189eeb
=================  ==============  ==============  ==============
SRAM inputs        1,447           0               116
Scan inputs        4,772           529             1,501
Ports              1,918           815             11,070
Slice pins         -               -               4
Other              130             91              1,062
All                8,267           1,435           13,753
=================  ==============  ==============  ==============

The stop as routed (four slices of 7a0f47d and the top of a189eeb) held
46,821 hold buffers. With the slices of 46a6d6a it would hold 19,493, of
which 13,753 are the top's own.

3 Causes and fixes in the slice
===============================

3.1 Scan inputs
---------------

The slice's chains were stitched by location alone. Of the 8,064 links from
one scan flip-flop to the next, 5,112 crossed from one clock gate's branch to
another, and 4,189 of those took hold buffers (4,661 in all), against 102
buffers on the 2,952 links within one gate. A shift path between two gated
branches carries their skew, which the tree builder balances only coarsely.
The slice now orders each chain by clock gate within windows of 40 rows, as
the top does (``SCAN_ORDER_BY_CLOCK = 4``). The crossing links fell to 485
and the buffers on scan inputs to 529. The scan shift simulation of the new
netlist passes on all ten chains (longest 808 flip-flops).

3.2 SRAM inputs
---------------

Each SRAM clock pin hung on the nearest leaf of the root's tree that drives
registers. The bank 1 data macro came last on a BUFx2 leaf and was clocked
65 ps after the staging registers that write it, so its 50 ps hold took
three to five buffers a bit:

.. code-block:: text

   7a0f47d, FF   beat_q[228]/CLK 128.9   u_data/clk 195.6   library hold time 50.0
                 hold8731 hold8732 hold8733 on wd_in[228]            slack 28.1 (MET)

Each SRAM clock pin now gets its own BUFx12f at the pin, fed from the net two
buffers below the root gate of the leaf's branch (``SRAM_CLOCK_DEPTH = 2``).
The macros are now clocked a little ahead of the staging registers (the bank
0 data macro by 13 ps at FF and 22 ps at SS), and every SRAM input meets hold
with no buffer. The other checks of the macros move the other way, and all
keep their margin:

===========================  ===============  ===============
Worst slack (ps)             7a0f47d          46a6d6a
===========================  ===============  ===============
SRAM input hold, FF          28.1, buffered   48.7, unbuffered
SRAM input setup, SS         96.1             125.2
SRAM read path setup, SS     361.5            494.7
===========================  ===============  ===============

3.3 Delay cells
---------------

The platform's ``*xp*_ASAP7*`` pattern barred the kit's hold delay cells
HB1xp67 to HB4xp67, so repair strung BUFx2 and BUFx4 cells of 13 to 16 ps
each at FF. The slice's list now bars the weak cells by family
(``A*xp*``, ``HAxp*``, ``I*xp*``, ``M*xp*``, ``N*xp*``, ``O*xp*``,
``X*xp*``) and leaves the HB cells free. Synthesis keeps its own list, which
bars every ``*xp*`` cell, and the synthesized netlist of 040c8c0 holds no HB
cell. Repair used 631 HB1xp67, 320 HB2xp67, 438 HB3xp67, 42 HB4xp67 and 4
BUFx2, and the hold buffers' area fell from 671.8 to 103.0 um2.

3.4 Ports
---------

The 815 buffers left on port paths are mostly on ``rx_outer_beat`` into the
input registers of ``u_receive.g_input``. The budget gives those inputs a
minimum delay of 0 from the mean register arrival, and the input registers
sit about 10 ps later behind their gate, which with 10 ps of uncertainty,
8 ps of hold and the flow's 15 ps hold margin asks for about 30 ps more
than a path of one input buffer gives. These buffers follow from the budget and were left. A
minimum input delay of the top's clock-to-output (over 40 ps at FF) would
take them off, which is a change to the constraints datasheet, not to the
layout.

4 Cells by class
================

The placed cells by class are listed below. Logic is the synthesized cells
with the gates that repair remapped, clock tree the tree builder's buffers
with the SRAM and clock pin buffers, repair buffers the port, rebuffering and
slew buffers. Fill, tap and decap cells are not counted.

================  ==========  ===================  ==========  ==========
Class             7a0f47d     work tree, 46a6d6a   46a6d6a     Top a189eeb
================  ==========  ===================  ==========  ==========
Logic             28,466      28,414               28,387      25,872
Clock tree        408         421                  422         548
Repair buffers    4,922       4,860                4,820       16,863
Hold buffers      8,267       1,443                1,435       13,753
Placed            42,063      35,138               35,064      57,036
================  ==========  ===================  ==========  ==========

The slice's standard cell area fell from 6,345 to 5,745 um2. The top's hold
buffers were not changed here. Of its 11,070 port buffers, 7,562 are on the
paths from the slices' core outputs to the top's ``coreN_ingress_data`` and
``coreN_tag_id`` ports, and 3,508 on the ring and response inputs into R1.
In the a189eeb layout the top's registers that its output budgets count from
are clocked about 120 ps after the slices' registers at FF, so the slices'
outputs reach the top's ports too early:

.. code-block:: text

   a189eeb, FF   g_slice[0].u_slice/fab_clk 155.9   core_ingress_data[129] 340.0
                 reference u_ccw_queue.g_row[8].row_q[0]/CLK 373.7
                 seven hold buffers, slack 87.7 (MET)

The slow corner, not timed here, sets the length of such a chain. The gap
comes from the top's tree, which the planned trunk replaces.

5 The slow view's minimum period
================================

The slow view of 7a0f47d stated a minimum period of 1,023.8 ps on
``fab_clk``, while ``report_clock_min_period`` in the session that wrote it
gave 989.2 ps. The view writer's figure does not move when common path
pessimism removal is turned off (1,010.2 ps in the timer), and it moves one
for one with the setup uncertainty, so it is no plain sum of the insertion
delay without credit. It follows the slew at the clock pin instead. The
writer states the period at the largest clock slew of its tables (313.5 ps,
the pin's transition limit), and the timer gives exactly that figure with
that slew set on the pin:

==================  ============  ===================  ============
Clock pin slew      Timer         Timer, no credit     View
==================  ============  ===================  ============
0 ps                989.18 ps     1,010.20 ps          1,023.82 ps
80 ps               989.18 ps     1,011.22 ps          1,023.82 ps
313.5 ps            1,023.82 ps   1,023.82 ps          1,023.82 ps
==================  ============  ===================  ============

The clock pin drove two branches: the root gate (ICGx3) and the free tree
beside it, whose first buffer is a BUFx4 and whose sinks include the response
gate ahead of the root gate. They part at the pin, so there is no common path
to credit, and the buffer slows far more with the pin's slew than the gate
does. The binding path runs from a response register on the free tree to a
register below the root gate:

.. code-block:: text

   pin slew    clkbuf_0_fab_clk (BUFx4)   u_root_gate (ICGx3)   slack
   0 ps        35.7 ps                    18.3 ps               +30.2 ps
   313.5 ps    108.7 ps                   39.1 ps               -23.8 ps
   resp_line_q[1][2] -> map_has_q[7], SS, views session of 7a0f47d

One BUFx12f at the clock pin now drives both branches
(``CLOCK_PIN_BUFFER``), inserted after the tree is built, so that the pin's
slew acts on a common path. Tried in the views session of 7a0f47d, the
timer then gave 989.18 ps at every slew and the view stated 989.18 ps. On
the layout of 46a6d6a the slow view states 988.5 ps, the typical 718.6 ps
and the fast 572.0 ps, and ``report_clock_min_period`` in the slow session
gives 988.54 ps. The view's insertion delays at the smallest slew are 177.3
ps to the earliest register and 302.5 ps to the latest (186.5 and 351 ps
before). No more register-to-register margin was needed.

6 Sign-off of the slice
=======================

The sign-off command's slack and electrical checks pass on the layout of
46a6d6a (``--only slack,electrical``, run ``build/signoff/port_slice.hold1``):

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        54 of 54 items passed
   figures: period_ns=1 setup_slack_ns=0.012768 hold_slack_ns=0.004765

Setup meets by 12.8 ps at SS (25.4 ps on 7a0f47d) on the tracker paths from
``u_receive.g_input[1].line_q[4]``, which the two builds of this record
closed at +22.7 and +11.5 ps in the flow, so the margin varies from build to
build and is not taken by the changes. Hold meets by 4.8 ps at FF (8.9 ps on
7a0f47d), from ``rx_inner_beat[289]`` into ``u_receive.g_input[1].gen_q[0]``
through its port buffer, which repair had turned into an HB1xp67, and one
HB2xp67.

Structure, placement, routing and equivalence pass as well (run
``build/signoff/port_slice.hold2``; antenna is not applicable on this kit),
with a cell area of 5,745.4 um2.

7 Not run
=========

The top was not rebuilt on the new slice, so its hold buffers, its minimum
period check and its flat timing with these slices are not measured. The
slice's whole sign-off (crossings, DRC, LVS, power, drop, the bench runs and
the constraint audits) was not run, and neither were the four-state run and
the memory test on the new netlist. The SRAM
clock source is chosen by depth in the tree, not by timing, so a tree of
other depth needs the setting checked again. The top reads the slice's new
chain lengths (807 and 808 flip-flops) at its next stitch.
