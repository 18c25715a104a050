=======================
Top Bump Array
=======================

1 Cause
=======

The specification brings power to M8 and M9 from bumps at a 50 um pitch.
Up to 4274092 the top's M9 straps alternated ``VDD`` and ``VSS`` every
25 um, each with a column of bumps, and the sign-off sources and the drop
maps fed the strip from 32 columns 25 um apart, 96 bumps in all. A 50 um
array over the 802 um strip holds 16 columns in three rows, 48 bumps for
both rails, so every drop figure of the top rested on twice the feed
points that the array allows.

2 Change
========

The bumps now stand on a 50 um array. The columns alternate ``VSS`` and
``VDD``, and each rail has 8 columns in the rows at y = 24, 74 and 124 um,
24 bumps a rail (Integration Datasheet, section 7.2). M9 keeps a strap every
25 um, now in the order ``VSS``, ``VDD``, ``VDD``, ``VSS``, and a bump
column stands on every second strap, so that a strap without a bump lies
25 um from a bump column of its own rail (b6b7cf0).

On that layout the drop maps put the top at 1.745% on ``VDD`` and 1.817%
on ``VSS`` away from the edge rows. Each bump fed one 1.6 um M9 strap, and
the current crossed the 100 um between the columns of a rail on M8 straps
every 10.8 um. The drop grew over the whole strip, most at slice 0's pins
on ``VDD`` and in the east end region, 78 um beyond the last ``VSS``
column. Both paths were widened (702b409). M8 now has a strap
of each rail every 5.4 um, as close as the 1 um spacing of wide M8 allows,
and each bump column has four 2 um M9 straps 4.5 um apart under its 16 um
pad. The sign-off sources feed each of these straps at three points.

3 Runs
======

Both levels were built from this work tree with ``make views``, ``make
layout-port_slice``, ``make abstract-port_slice`` and ``make
layout-ring_stop``, with ``THREADS=4``. The slice's layout is that of the
current RTL and its own grid, unchanged by this work. The top was built
twice, and the trials of section 4 ran on the routed database of the first
build. The runs are listed below.

======  ========  ================================  ===============================
Run     Commit    Flow's final report (setup WNS,   Measurements
                  TNS, hold, router markers)
======  ========  ================================  ===============================
P1      b6b7cf0   -29.5 ps, -357 ps, +6.5 ps, 0     ``make workloads``, ``make
                                                    ir-maps``, trials T0 to T4
P2      702b409   -11.9 ps, -85 ps, +12.7 ps, 0     ``make workloads``, ``make
                                                    ir-maps``, sign-off ``--only
                                                    power,ir``
======  ========  ================================  ===============================

The sign-off command ran with ``-j 3 --only power,ir,lvs`` on the slice
(10.612 mW), so that the top's power check counts each slice with its own
run's power, and with ``--only power,ir`` on the top of P2
(``build/signoff/ring_stop.power``, 79.19 mW at TT). ``make test-ir-maps``
passed on P2, and its case with one bump a rail failed the drop check as
it must, at 47.1% on the top's ``VDD``.

4 Trials on the P1 layout
=========================

Each trial rebuilt the top's grid on the routed database of P1 from a
changed copy of the grid script (``pdngen -ripup``, then the script), and
solved it with the instance power of P1's drop maps at 1.25 times full
load. The scripts were run by hand and not committed. The top's worst drop
is listed below. The last column is the outermost ``VSS`` rail of the south
edge (section 6).

====  =========================================  =======  =======  =========
Run   Grid and feed                              VDD (%)  VSS (%)  Edge row
                                                                   VSS (%)
====  =========================================  =======  =======  =========
T0    grid and 96 bumps of 4274092               1.199    1.074    2.388
P1    50 um array, straps as before              1.745    1.817    2.782
T1    P1 and four 2 um M9 straps under each pad  1.351    1.470    2.454
T2    P1 and M8 every 5.4 um a rail              1.214    1.285    2.470
T3    P1 and 2 um M8 every 10.8 um a rail        1.608    1.624    2.701
T4    T1 and T2                                  0.989    1.072    2.299
====  =========================================  =======  =======  =========

T4 is the grid of 702b409. The straps under the pads took a fifth off
the drop and denser M8 nearly a third, while wider M8 at the same pitch
did little. Together they brought the top back to the figures of the old
grid with half its bumps.

5 Drop before and after
=======================

The worst static drop of each rail is listed below, at the sign-off load
(the sign-off command's ``ir`` check at TT) and at 1.25 times full load
(``make ir-maps``), with the slice's own drop added. "Before" is the grid
and 96 bumps of 4274092 on the P1 layout (trial T0, and the sign-off
command on its DEF with the sources of 4274092, ``--out
build/signoff/ring_stop.old``, 79.00 mW). "After" is run P2.

=========================  =======================  =======================  ==========
Figure                     Before, VDD / VSS (%)    After, VDD / VSS (%)     Limit (%)
=========================  =======================  =======================  ==========
Top, sign-off load         0.852 / 1.583            0.711 / 0.731            1.8
Slice, sign-off load       0.459 / 0.350            0.459 / 0.350            0.6
Sum, sign-off load         1.311 / 1.933            1.170 / 1.081            2.4
Top, 1.25 x load           1.199 / 2.388            0.998 / 1.019            2.25
Slice, 1.25 x load         0.639 / 0.534            0.639 / 0.534            0.75
Sum, 1.25 x load           1.838 / 2.922            1.637 / 1.553            3.0
=========================  =======================  =======================  ==========

The ``VSS`` figures before lie in the edge row of section 6 at both
loads. Between the two, the array on the old straps (P1, the sign-off
command on its DEF with the sources of b6b7cf0,
``build/signoff/ring_stop.array1``) dropped 1.243% on ``VDD`` and 1.873%
on ``VSS`` at the sign-off load, the latter in the same edge row and over
the top's limit of 1.8%.

The summary of ``make ir-maps`` on P2:

.. code-block:: text

   rail               top            slice              sum  limit 3.0%
   VDD     0.998 (  7.0)   0.639 (  4.5)   1.637 ( 11.5)  PASS
   VSS     1.019 (  7.1)   0.534 (  3.7)   1.553 ( 10.9)  PASS
     VDD g_slice[0].u_slice: 0.973% at its pins in the top and 0.639% of its own, 1.612% (11.3 mV), the slice's share 40%
     VSS g_slice[1].u_slice: 1.004% at its pins in the top and 0.533% of its own, 1.537% (10.8 mV), the slice's share 35%

and the sign-off command's lines on the top of P2:

.. code-block:: text

   PASS  power        3 of 3 items passed, 387 s
           note: each port_slice counts with the 10.61 mW of its own run
   PASS  ir           2 of 2 items passed, 867 s
           note: static, with ideal supplies: VDD at the 288 points of power.sources; VSS at the 288 points of power.sources

6 Worst spots
=============

The worst points of P2 lie in the end regions, beyond the last bump
column of their rail. The first ``VDD`` column stands 74 um from the west
edge and the last ``VSS`` column 78 um from the east edge. The sign-off
command and the drop maps found the same places.

=====  ======================================  ===========================================
Rail   Place (um)                              Description
=====  ======================================  ===========================================
VDD    9.5, 69.9 (``clkbuf_leaf_0__12670_``)   west end region, in the spine's rows
VSS    786.0, 69.1 (``_28532_``)               east end region, in the spine's rows
=====  ======================================  ===========================================

In P1, 170 core port output buffers stood in the outermost row of the
south edge, between x = 611 and 660 um. The rail at y = 0 has no via
stack there, since the pins of core 3 fill every M5 track and the stacks
from M2 to M7 can't pass them, and those buffers dropped 19.5 mV (2.78%)
on ``VSS`` at 1.25 times load, against 7.4 mV in the next row. In both
builds the outermost rails of both long edges have no stack at x = 141 to
190, 228 to 282, 519 to 573 and 611 to 660 um, and the north one also at
384 to 401 um. In P2 the placement left no cell in the south spans and
12 small buffers in the north ones, which dropped at most 0.36%. The grid
can't reach these rails, and a keep-out for the outermost row under the
pin groups was not tried.

7 What was not run
==================

The top of P2 was judged by the drop checks alone. The sign-off command's
DRC, LVS, routing check, timing and other checks were not run on it. A
scratch run of the kit deck's V7, M8, V8 and M9 rules on its GDS (KLayout,
not committed) found nothing on M8, V8 or M9. It flagged V7.M8.AUX.2 in
every M7 to M8 via cell, which the grid of 4274092 used as well. The
trials of section 4 used the instance power of P1 on a grid rebuilt on a
routed database, and were not built through the flow. The slice's power in
the top's check comes from a run of the power, drop and LVS checks alone,
not from a whole run.

The SRAMs' power rests on typical-only views and the plan's per-access
figures, and the final layout will be rebuilt from the merged branches with
new RTL, so these figures are estimates of the grid's effect.
