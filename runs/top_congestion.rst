==============================
Congestion of the Placed Top
==============================

1 Run
=====

The top was taken through global placement on four threads by ``make
place-ring_stop``, against the slice views of the current placed slice
(270.648 x 55.080 um). The congestion estimate is the global route of the
placed cells on M2 to M7 with the estimate's 0.25 layer adjustment and ten
rip-up rounds (``make congestion-ring_stop``, about 13 minutes). Setup slack
is at the slow corner with ideal clocks, as in the run table.

2 Failure
=========

With the floorplan of the first placement the estimate overflowed by 5,806
(5,309 at commit 80c8008, with the older slice). Its closing report was the
following.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1152204        601541           52.21%             5 /  1 / 1756
   M3             1245377        456458           36.65%             1 /  9 / 2021
   M4             1154211        607245           52.61%             7 /  0 / 1083
   M6              897294        345348           38.49%             5 /  0 / 482
   Total          6150164       2348153           38.18%            18 / 20 / 5806

3 Diagnosis
===========

Of the 5,806 overflows, 4,166 lay inside the slice outlines, in grid cells
that have no tracks at all. The placement step ends after the repair that
follows global placement, and repair puts its buffers on the straight line
from driver to load. About 350 cells, nearly all repair buffers, were left on
top of the slices and the queue SRAMs, and the estimate routed their nets
through the blocked area.

The rest lay across the whole height of the spine at two places on each side:
where the spine leaves the end region, and where it passes the channel beside
the centre column. In every grid row there the demand was about 26 against
about 24 horizontal tracks. The spine was sized for the 700 bits of the two
rings (section 7.3 of the plan), but beside the end regions it also carries
the rx_outer buses of two slices from R1, and beside the centre column the
rx_inner buses of two slices from the column, about 1,300 wires in all. The
slices block M2 to M6, so the spine is the only horizontal path. The 6 um
channels added vertical overflow where the rx_inner buses turn out of the
spine toward the inner-end pins.

4 Fix
=====

The floorplan script makes the spine 37.8 um (140 rows) and the channels
11.664 um, the largest multiple of the 0.432 um grid within the
specification's 12 um. The top's own placement hook (``legalize.tcl``)
legalizes the cells after repair, repairs once more and legalizes the new
buffers, so that the DEF and the slack describe cells on legal sites. The
strip becomes 754.056 x 156.600 um, 4.82 to 1, and the floorplan check
passes.

One further attempt was not kept. Soft blockages over the channels and
5.4 um under each slice's inner corner, with the ring port buffers moved
into the end regions, raised the overflow to 6,289. The blockages pushed the
rx_inner drivers along the spine past the slices' inner ends, and the port
buffers changed nothing at the end regions, where the crowding was the
spine's own.

5 Results
=========

The runs are compared below. Overflow is given per layer of the estimate.

==================================  =====  =====  =====  ===  ===  ===  =====  ======  ===========
Floorplan                           M2     M3     M4     M5   M6   M7   Total  WNS ps  Utilization
==================================  =====  =====  =====  ===  ===  ===  =====  ======  ===========
29.16 um spine, 6.048 um channels   1,756  2,021  1,083  361  482  103  5,806  +33.1   68.6%
Legalized, 11.664 um channels       1,338  1,324  1,106  289  552  82   4,691  +48.4   67.8%
Channel blockages, not kept         2,393  830    1,978  201  830  57   6,289  +55.3   67.0%
Spine 35.64 um                      104    938    92     127  61   14   1,336  +25.3   64.9%
Spine 37.8 um, kept                 208    369    164    52   77   29   899    +60.9   63.3%
==================================  =====  =====  =====  ===  ===  ===  =====  ======  ===========

Hold with ideal clocks is +3.4 ps in the kept run. Of its 899 overflows, 194
come from two nets that cross a slice from the spine to a gate in the port
band and were routed through one column of grid cells that the M7 straps
fill. Most of the rest lie at the four corners where the spine meets the
channels.

6 What was not checked
======================

No clock tree, detailed placement of the full flow or routing was run, so the
slack omits skew and routed wires, and the estimate's remaining overflow has
not been confirmed or cleared by the router. Slack moved between +25 and
+61 ps from one floorplan to the next, which is more than the floorplans
explain, so the margin is not a property of the spine height. The positions
in section 4.1 of the plan and the region table of section 7.1 still give
the planned strip. The taller spine lengthens no ring path but moves the
north slices and the north queue macros 8.6 um further from the south ones.
