=========================================
Measurements on the Second-Pass Layouts
=========================================

1 Runs
======

The project's own measurements ran on the slice layout of 7a0f47d and the
top layout of a189eeb, the layouts of the second pass. These are not the
final layouts, and every figure below is to be taken again on those. The
scripts are at the commits of this record's branch (``measurements``,
from 040c8c0). The netlists, DEFs and extractions are the sign-off runs'
own exports of these layouts (``build/signoff/LEVEL/layout/final.v`` and
``final.def``, ``parasitics/{SS,TT,FF}.spef``), which the make targets read
in place of the flow's results when both exist.

=============  ==================  ====================  =============
Level          Netlist (md5)       TT extraction (md5)   DEF (md5)
=============  ==================  ====================  =============
port_slice     ea0282d5cf6d        ab3999fb636f          20edf48fc42c
ring_stop      5ddcb652e06c        31a3a7c9e6a5          67949d63b93c
=============  ==================  ====================  =============

The scan-shift, four-state and memory-test runs read the flow's
``6_final.v`` of the same layouts (md5 dfd4ccf2 and 613267fe), with the
flow's scan order files. The runs were made with four threads, one or two
at a time, in the order below. Each writes into ``build/``.

==========================  ======================================  ==============
Command                     Output folder                           Time
==========================  ======================================  ==============
``make workloads``          ``build/power/runs``                    10 min
``make power-ratio``        ``build/power/{TT,SS}``                 5 min
``make ir-maps``            ``build/analysis/ir``, ``build/ir``     17 min
``make flat-timing``        ``build/analysis/flat``                 about 80 min
shift sessions again        ``build/analysis/flat-shift``           25 min
``make gatesim``            ``build/gatesim``                       1 min
``make vt-gating``          ``build/power/vt_gating.txt``           1 min
==========================  ======================================  ==============

2 Workloads
===========

The three workloads are runs of the top-level testbench, each measured in
the steady window that the bench prints. The netlist run of each writes the
activity of every pin of both levels (SAIF) over that window. The bench's
existing tests serve. In ``workload`` every beat of both ring directions is
extracted at this stop and its slot refilled, with traffic spread over the
four ports, so each port takes and sends 0.5 beats a cycle. In
``one_port`` port 1 sends and takes about one line (two beats) every four
cycles, the same 0.5 beats a cycle, and the other ports are idle. In
``idle`` the stop is configured, the clocks run and the ring is empty.

==========  =============  ======================================  ==============
Workload    Window (ns)    Traffic in the window                   Nets never
                                                                   known
==========  =============  ======================================  ==============
workload    873 to 3,873   3,000 beats extracted each way, 2,997   8.4%
                           and 3,000 inserted
one_port    573 to 2,073   port 1 only, 0.5 beats a cycle          45.8%
idle        742 to 1,542   none, no SRAM enable                    37.1%
==========  =============  ======================================  ==============

A net that stays unknown through a window has no toggle in it and counts
with its leakage only. Which registers these nets come from was not traced.

3 Power
=======

Power is reported by the router's timer from both linked netlists, the
extraction of each level (the slice's file read once for each of its four
instances) and the workload's activity. The SRAMs draw the energy of the
project's Liberty views, 3.0 pJ an access of a 64x256 macro and 0.4 pJ an
access of a 64x21 macro, that is 3.0 and 0.4 mW at one access a cycle.
Those views exist at the typical corner only, so every SRAM figure at SS
is an estimate. The table gives milliwatts at TT.

==========  =========  =========  ==========  ==========  ========  ========  ========
Workload    Top        Top        Slices      Slices      Cells     SRAMs     Total
            cells      SRAMs      cells       SRAMs
==========  =========  =========  ==========  ==========  ========  ========  ========
workload    44.451     1.031      38.329      16.279      82.779    17.310    100.089
idle        1.843      1.031      0.999       2.062       2.842     3.094     5.935
one_port    14.473     1.031      10.506      5.477       24.979    6.508     31.487
==========  =========  =========  ==========  ==========  ========  ========  ========

The same runs at SS (kit cells at the slow corner, SRAMs estimated from the
typical views) are given below in milliwatts.

==========  =========  =========  ==========  ==========  ========  ========  ========
Workload    Top        Top        Slices      Slices      Cells     SRAMs     Total
            cells      SRAMs      cells       SRAMs
==========  =========  =========  ==========  ==========  ========  ========  ========
workload    36.047     1.031      31.198      16.273      67.246    17.304    84.550
idle        1.862      1.031      1.711       2.062       3.572     3.094     6.666
one_port    11.949     1.031      9.152       5.476       21.100    6.507     27.607
==========  =========  =========  ==========  ==========  ========  ========  ========

The queue SRAMs of the top draw only their leakage (1.031 mW for eight) in
every workload, so none of them is accessed within the windows. The cause
was not traced further.

The ratios against the specification's limits are below. They are judged
at TT, and the SS figures are shown only.

=================================  ======  ======  ======  ======
Ratio to full load                 Limit   TT      SS      Result
=================================  ======  ======  ======  ======
Idle, standard cells               15%     3.4%    5.3%    pass
One port, standard cells           40%     30.2%   31.4%   pass
One port, total                    40%     31.5%   32.7%   pass
=================================  ======  ======  ======  ======

All 848,896 pins of both levels were annotated from the activity in every
run.

4 Static drop at 1.25 times full load
=====================================

Each slice is solved on its own, with the activity of that instance in the
workload and its M6 pins held at the supply. The top is solved with its
bumps at the 144 feed points of its sign-off configuration, 1.6 um square,
and each slice a load of the highest slice power (13.25 mW). The SRAMs draw
the plan's full-load figures, half an access a cycle in a slice and one in
the queues, rather than the queues' measured leakage. All loads
are scaled by 1.25.

==========  ==========  ==========  =========  =========
Level       Power mW    Cells mW    VDD drop   VSS drop
==========  ==========  ==========  =========  =========
g_slice[0]  13.095      9.695       0.405%     0.405%
g_slice[1]  13.221      9.821       0.406%     0.405%
g_slice[2]  13.252      9.852       0.406%     0.407%
g_slice[3]  13.229      9.829       0.405%     0.407%
ring_stop   110.203     43.595      1.307%     1.650%
==========  ==========  ==========  =========  =========

The worst drops of both levels add as shown below, against the
specification's 3% and the plan's shares of 2.25% for the top and 0.75%
for the slice.

=====  =================  =================  =================  ======
Rail   Top                Slice              Sum                Result
=====  =================  =================  =================  ======
VDD    1.307% (9.2 mV)    0.406% (2.8 mV)    1.713% (12.0 mV)   pass
VSS    1.650% (11.6 mV)   0.407% (2.9 mV)    2.057% (14.4 mV)   pass
=====  =================  =================  =================  ======

The top's drop at each slice's pins, with that slice's own drop added, is
given below. The worst position is slice 0 on VDD (1.673%, the slice's
share 24%) and slice 1 on VSS (1.548%, the slice's share 26%).

==========  ============  ============
Slice       VDD at pins   VSS at pins
==========  ============  ============
g_slice[0]  1.268%        0.988%
g_slice[1]  0.933%        1.143%
g_slice[2]  1.065%        1.004%
g_slice[3]  0.637%        1.127%
==========  ============  ============

The top's worst VDD point is a clock buffer at (16.8, 60.2) um by the west
edge, and its worst VSS point a hold buffer at (636.1, 156.6) um on the
die's north edge. The slice's worst points are clock tree buffers near
its middle (180.5, 20.8 and 141.7, 24.8 um). The maps of the top and of the
slices in their worst positions were committed in ``runs/ir/``
(``ring_stop_VDD.png``, ``ring_stop_VSS.png``, ``port_slice_0_VDD.png``,
``port_slice_1_VSS.png``); the same files now hold the maps of the closure
layouts (Closure Measurements run record, section 3). The sign-off command's own drop check of the
slice gave 0.29% at its lower, unscaled power, in line with the slice's
0.41% here.

5 Flat timing
=============

Each mode was timed at each corner in one session of the timer, with both
netlists and both extractions, the slice's file read for each of its
instances, propagated clocks and the mode's constraints. Shift is timed
at the 10 ns shift period with ``scan_en`` left free at the clock gates,
the flip-flops' scan enables held at 1 and their checks at ``D`` left out
(section 7.3). The shift rows come from a second run of the shift
sessions alone (``make flat-timing FLAT_MODES=shift
FLAT_DIR=build/analysis/flat-shift``), after the first run of all six
sessions. Times are in picoseconds. Skew is the spread of the registers' mean clock
arrival over both levels, and port skew that of the registers on either
side of the slice pins.

=======  ======  =========  =========  =========  =========  ======  =========  ======
Mode     Corner  Setup WNS  Setup TNS  Hold WNS   Hold TNS   Skew    Port skew  Result
=======  ======  =========  =========  =========  =========  ======  =========  ======
func     SS      -36.5      -144.8     -28.2      -303.5     160.2   112.3      fail
shift    SS      +3,102.0   0          +27.0      0          160.2   112.3      pass
mbist    SS      -36.5      -144.8     -28.2      -303.5     160.2   112.3      fail
func     FF      +146.8     0          -26.6      -1,540.2   75.0    63.7       fail
shift    FF      +4,584.3   0          -2.6       -2.6       75.0    63.7       fail
mbist    FF      +146.8     0          -26.6      -1,540.2   75.0    63.7       fail
=======  ======  =========  =========  =========  =========  ======  =========  ======

The setup misses in function and memory test run from the cw lane's third
stage to the ring outputs (``ring_cw_out_beat[282]``, -36.5 ps) and the
hold misses at SS from the combined-response inputs into ``u_cresp``
(``west_valid_r[2]``, -28.2 ps) and at FF from the ring inputs into the
lanes' first stage (``u_ccw_lane.r1_payload[11]``, -26.6 ps). These are the misses already listed
in the pending list for these layouts. In shift every one of the 42,434
registers gets a clock edge. The worst setup path there runs from
``scan_en`` to the test enable of a slice's clock gate, and the worst hold
path from ``scan_in[26]`` to the head of a chain (``SI`` of
``u_ccw_queue.g_head[2].store_q[132]``, +27.0 ps at SS). At FF one chain
head misses hold by 2.6 ps, from ``scan_in[34]`` to ``SI`` of
``u_cw_lane.r3_payload[281]``, and the next is ``scan_in[26]``'s with
+0.9 ps. This miss is new. It is the only endpoint below zero and is not
yet in the pending list.

6 Thresholds, gating and netlist simulations
============================================

The results of ``make vt-gating`` and ``make gatesim`` are below.

============================  ===================================================  ======
Script                        Figure                                               Result
============================  ===================================================  ======
SLVT share                    no SLVT cell at either level                         pass
Flip-flops behind a gate      99.98% of the slice's, 97.39% of the top's,          pass
                              99.36% of the stop's 42,410
Scan shift, slice             10 chains of 807 and 808 flip-flops                  pass
Scan shift, top               48 chains of 883 and 884 flip-flops through the      pass
                              slices
Four-state run                no control output unknown in 1,327 cycles            pass
March test                    all 24 SRAMs, done 647 cycles after start, no fail   pass
============================  ===================================================  ======

7 Changes to the scripts
========================

7.1 Workloads and power by level
--------------------------------

The bench's runs and the power reports were one target, and the report gave
the stop's total only. ``make workloads`` now writes the activity of the
three runs, and ``make power-ratio`` reads it at TT and SS. Each leaf
instance is counted in the top or in one slice, as a standard cell or an
SRAM, and the ratio check fails if the levels do not add up to the whole
within 0.5%. A first run added nothing to the levels (a nested dictionary
written with one key), and that check stopped it.

7.2 Drop maps
-------------

``make ir-maps`` stopped on these layouts because the slice's activity
scope named no pin (STA-0169). The netlist run names the slice by its
flattened, escaped instance name (``g_slice\[0\]\.u_slice``), and the
activity reader drops the escapes, so the scope that annotates all 164,848
pins of a slice is ``ring_stop_tb/dut/g_slice[0].u_slice``. The script
then gave each slice 30.8% of drop, which did not move when the load was
doubled (31.0%). With the layers' sheet and via resistances set on the
layers themselves, no Liberty read and each instance's power given straight
to the solver, the slice came to 0.41%.

=============================  ============================  ============
Slice drop, VDD                Before                        After
=============================  ============================  ============
Activity scope                 no pin annotated              164,848 pins
Worst drop at 1.25 x load      30.80% (215.6 mV)             0.405%
Worst drop at 2.5 x load       31.00%                        not run
=============================  ============================  ============

7.3 Shift flat
--------------

With ``scan_en`` held at 1, the timer passes no clock edge through the
clock gates, and 42,162 registers had no clock in the first pass's shift
session. The shift session now frees ``scan_en`` of its case analysis, so
that the gates pass the clock, holds the scan enable (``SE``) of every
flip-flop at 1 by case analysis on the pins, and leaves out the flip-flops'
checks at ``D``. The last step is needed because the timer keeps a scan
flip-flop's checks at ``D`` with ``SE`` held at 1, though the cell then
captures its scan input alone. With ``scan_en`` free and nothing else, and
again with ``SE`` held but the ``D`` checks kept, the functional paths into
``D`` were timed under the shift constraints and missed hold at FF by
20.1 ps from the ring inputs (``u_ccw_lane.r1_payload[11]``), paths that
shift never captures. The script fails if a port to free is missing or
held by no case analysis, or if a flip-flop pin to hold or to leave
unchecked is malformed or found on no flip-flop.

=========================  ===================  ===================  ===================
Shift session              scan_en held at 1    scan_en free         scan_en free at the
                           (first pass)                              gates, SE at 1, no
                                                                     checks at D
=========================  ===================  ===================  ===================
Registers without a clock  42,162               0                    0
Setup WNS at SS            not timed            +3,102.0 ps          +3,102.0 ps
Hold WNS at SS             not timed            +4.7 ps              +27.0 ps
Hold WNS at FF             not timed            -20.1 ps             -2.6 ps
=========================  ===================  ===================  ===================

8 Tests, and what was not run
=============================

The tests of the changed scripts were run on these layouts and passed, so
each check failed on its bad input: ``make test-power-ratio`` (15 cases),
``make test-vt-gating`` (5), ``make test-ir-maps`` (6 summary cases, a
missing layout, foreign activity, and the top fed by one bump a rail,
which failed at 87.2% on VDD) and ``make test-flat-timing`` (9 cases,
among them shift with ``scan_en`` held, which gives registers no edge).
The case of a flip-flop pin to leave unchecked that no flip-flop has was
added after that run and failed as it should when run on its own. The
unchanged netlist simulations' tests (``make test-gatesim``) also pass: a
broken chain in each level, an unknown control output and a stuck SRAM
bit each fail their run.

The func and mbist sessions ran with the flat script of 4556f75, before
the shift settings were added, which do not touch those modes. The SRAM
figures at SS rest on typical views and are estimates. The top's drop
takes the plan's full-load queue SRAM power, which these runs do not
reach, and all four slices at the highest slice power. Which nets stay
unknown in the idle and one-port windows was not traced. Every figure here
must be taken again on the final layouts.
