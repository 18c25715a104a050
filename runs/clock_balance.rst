=======================
Top Clock Balance
=======================

1 Question
==========

The top of f4d19c5 missed sign-off on three items at the slices' boundary
and in its own tree (Top Corner Routing run record, section 6.4): setup by
7.5 ps at SS from slice 1's ``tx_valid`` into the queues' control
registers, hold by 15.9 ps at FF at the slices' core egress inputs, and
the clock slew limit (61.7 ps at TT against 60 ps) at one queue-head
entry's registers, whose leaf buffer stood 15 um from its sinks. This
record finds why the tree's leaf buffers stood away from their sinks, and
gives the runs that followed. The slice is that of 10d308f, whose rebuild
for these runs gave the same DEF, LEF and timing views byte for byte; the
top's runs start from its synthesized netlist on work trees of their own,
with 6 or 4 threads beside other runs.

2 Measurement
=============

A script run by hand on the routed database of f4d19c5 (not committed)
listed every clock buffer that drives registers of the queue heads, with
its place and the centre of its sinks. Each of the 64 leaf buffers of the
eight head entries' gated clocks stood on the edge of a head region
(x = 500.2 um on the east head region's east edge, y = 49 to 51 um under
its south edge, y = 105 to 107 um over its north edge, x = 301.3 um on the
west one's west edge), 4.7 to 21.6 um from the centre of its sinks; the
buffer of the failing entry was already at (483.5, 50.0) um in the clock
tree step's own database. The region's members filled 538 um2 of its
3,228 um2 (``regions.tcl``'s own count), and the cell area in 10 um bins
over the east head region was 0 to 45 um2 in each 100 um2, so the rows had
room. The legalizer and the tree builder keep every cell that is not a
member out of a region, inclusive or not; the tree step reported the
largest slew at a register of the eight head entries' nets as 57.3 to
69.5 ps against its aim of 35.7 ps, and of the column's north-east and
south-west taps as 67.2 and 74.2 ps. Repair buffers were kept out of the
regions the same way.

3 Runs
======

Each run took the placement flow from the synthesized netlist of f4d19c5
to GDS with the committed settings and the change below; sign-off's slack
comes from ``signoff run signoff/ring_stop.toml --only slack,clocks`` on
the run's own layout.

====  ==============================================  ======================  =====================
Run   Change from f4d19c5                             Flow final report       Sign-off, worst of
                                                      (setup, TNS, hold ps;   the three modes (ps)
                                                      global-route overflow)
====  ==============================================  ======================  =====================
J1    Regions dropped after global placement and      -15.9, -99, +12.2;      setup +3.9 at SS,
      the first repair (legalize.tcl); the routed     9,682 (13,840)          hold +1.1 at FF,
      repair keeps 15 ps of setup                                             +18.7 at TT
J2    J1, and the column's taps fed over a detour of  -17.1, -143, +15.1;     setup -10.5 at SS,
      124 um east along the spine and back            9,498                   hold +14.5 at FF,
      (CLOCK_COLUMN_DETOUR)                                                   +23.4 at TT
====  ==============================================  ======================  =====================

The flow's final report reads the constraints without the slices' pin
uncertainties, which is why its setup figures lie below sign-off's.

Run J1 is the committed flow (50c8538). Its leaf buffers under the head
entries stand 0.3 to 2.6 um from the centre of their sinks; the tree step
reports no register slew above 42 ps on any net, and the largest register
clock slew at TT in sign-off's timing run is 24.9 ps. The top has 48,717
placed cells (52,469 on f4d19c5), 7,604 um2 of cells (7,970) and 1.569 m
of routed wire (1.659 m); detailed routing and the routed repair end with
no marker. The worst setup path at SS is ``core3_egress_tag[11]`` into
slice 3 and the worst hold path at FF ``core2_egress_tag[11]`` into slice 2:
the slices' core inputs now bind both corners, with about 5 ps between
them, as they did on f4d19c5 (+20.7 ps of setup at SS against -15.9 ps of
hold at FF on ``core1_egress_tag[11]``).

Run J2 tried to give the column's taps a share of wire like the slices'
path, whose two trunk steps of wire scale less from SS to FF than the
column's matching buffers do (``make clock-latency`` on f4d19c5: hub to
the slices' registers 501 ps at SS and 305 at FF, hub to the column's
registers 490 and 273). Its routed repair started from 2 router markers,
which its plain rounds cleared. Sign-off moved the core inputs' window the
other way, setup -10.5 ps at SS on ``core2_egress_tag[11]`` and hold
+14.5 ps at FF: the worst setup and the worst hold add up to 4.0 ps, as
J1's add up to 5.0. The detour moved the balance and did not widen the
window at the core inputs. It is not committed.

4 Release run
=============

Release 1.0 is 4274092. ``make signoff THREADS=12 SIGNOFF_CORES=14`` ran
from a clean clone of that commit into an empty build folder: the slice
from synthesis to GDS in 4 minutes, the slice's whole sign-off run in 74
minutes, the top from synthesis to GDS in 11 minutes, the top's whole
sign-off run in 73 minutes, then the project's measurements. The slice's
DEF, LEF and timing views equal those of 10d308f byte for byte, and the
top's DEF and netlist those of run J1. Before the release the top's
figures of run J1 were written to runs/signoff.csv by ``signoff run
signoff/ring_stop.toml --only placement,routing,power,slack --record``
(4274092), which the release run's record check compared against. Excerpt
of the top's whole run:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 806 s
   PASS  ir           2 of 2 items passed, 1364 s
   PASS  lvs          7 of 7 items passed, 1590 s
   PASS  mutants      2 of 2 items passed, 1998 s
   PASS  routing      6 of 6 items passed, 2171 s
   PASS  drc          3 of 3 items passed, 3611 s
   PASS  exceptions   3 of 3 items passed, 4393 s
   PASS  clocks       15 of 15 items passed, 4394 s
   PASS  constrained  26 of 26 items passed, 4395 s
   PASS  sdc          29 of 29 items passed, 4403 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS ring_stop: 30 passed; not applicable: frozen, antenna, rebuilt, faults

and of the slice's:

.. code-block:: text

   SIGNOFF PASS port_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's figures: setup +3.9 ps at SS and hold +1.1 ps at FF in every
mode, largest register clock slew 26.3 ps at TT, port skew 16.8 ps, clock
skew 33.5 ps, 78.1 mW at TT, static drop 0.850% at the sign-off load,
48,717 placed cells, 7,604 um2 of cells, 1.567 m of wire, no DRC or
router marker, 29 of 30 mutants caught. The slice's: setup +17.7 ps,
hold +10.8 ps, 10.61 mW, 0.459%, 36,270 placed cells, every mutant caught.

``make handoff``, ``make clock-latency`` and ``make cell-classes-LEVEL``
on the release run's build gave the same hand-off timing views, clock
arrivals and cell classes as on run J1's build; the hand-off manifest
names 4274092 for all 16 views. The release run's scan shift, four-state
and March test steps passed (48 top chains of up to 883 flip-flops, 10
slice chains of up to 807, 1,327 four-state cycles, ``mbist_done`` after
647 cycles). Its flat timing, workload, power-ratio, vt-gating and
ir-maps steps gave the same figures as the same targets on J1's build:
flat setup -7.35 ps at SS in function and memory test (the only failed
step), full load 93.769 mW at TT, idle 3.2%, one port 29.2% of the
standard-cell power, summed drop 1.820% on VDD and 1.574% on VSS at 1.25
times load, SLVT 0%. ``make signoff`` ended ``signoff: 14 passed, 1
failed``.

5 Open
======

The core egress inputs of the slices bind both corners, with about 5 ps
between setup at SS and hold at FF, and the release layout sits inside
that window by 3.9 and 1.1 ps. The slices' clock still moves against the
top's registers by 19 to 31 ps from SS to FF (``make clock-latency`` on
the release build: the top's register mean 545.0 ps at SS and 301.7 ps
at FF, the slices' registers 22.3 to 0.5 ps before it at SS and 8.5 to
18.2 ps after it at FF). A wider window needs the slices' clock path and
the top's taps to scale alike with the corner; the detour of run J2 moved
the balance and did not widen it. Flat timing of both netlists misses
setup by 7.4 ps at SS at the same inputs, since it refers them to the
mean of both levels' registers.
