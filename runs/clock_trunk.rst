===============
Top Clock Trunk
===============

1 Runs
======

The top's clock tree of the second pass was the tree builder's own, built
from the root port over the whole strip with the slices' clock pins among
its sinks. The trunk of plan section 4.1 replaces its upper levels. The top
was synthesized and placed once at 040c8c0 (``make place-ring_stop
THREADS=4``) on the slice of 7a0f47d and its views. The clock tree and
global routing were then run from that placement for each change below,
and the kept build, with the scripts of 42e7cd2, was taken to GDS with
``make finish-ring_stop THREADS=4``. The sign-off command ran with
``--only slack`` on that layout (``build/signoff/ring_stop.trunk1``), and
``make flat-timing`` timed it in function with the slice's sign-off netlist
and extraction of 7a0f47d (``build/analysis/flat.trunk1``). The figures
before are those of the second pass (a189eeb top, same slice).

2 Cause
=======

The tree builder balanced the slices' clock pins against the top's
registers by the insertion delay that the slices' timing views state, on
wires estimated at placement. It built 5 to 16 levels from the port, and
its report gave 269.7 to 588.0 ps of insertion and 318.3 ps of skew with
the slice pins counted. Once routed, the slice pins were clocked at about
236 ps and the top's mean register at about 637 ps at SS, which is 401 ps
apart where the slices' own registers are about 290 ps behind their pins.
The core ports' input delay counts from the top's mean register, so the
paths into the slices' root gate enables missed setup, while the slices'
inputs had hold to spare.

.. code-block:: text

   637.53 ^ u_cw_queue.header_bus[14]$_DFF_P_/CLK      (reference for the port budget)
  1236.12 ^ g_slice[3].u_slice/fab_clk                 (capture at the slice pin)
  -201.61   library setup time
   -56.40   slack (VIOLATED)                           (flow's final report, a189eeb)

3 Fix
=====

The trunk is built by ``flow/ring_stop/clock_trunk.tcl`` before the tree
step and matched by ``flow/ring_stop/clock_taps.tcl`` after it, as plan
section 4.1 describes. The script takes the sinks of ``fab_clk`` from the
net and sorts them into taps by position, so it follows the placement and
names no register. The slices' clock pins are driven by the last repeater
of each side, and every other tap is then delayed to the slices by buffers
ahead of its tap buffer. The trunk nets carry a routing rule of twice the
width and spacing on M6 and M7 (``create_ndr``, ``assign_ndr``) and are
held to those layers (``set_net_routing``).

Three traps of the tree builder and the router shaped the script.

* With a list of nets, the tree builder built each clock gate's output net
  as a tree of its own and did not balance it against the net above the
  gate, so the trees behind the column's gates added 48 to 171 ps that the
  tree above them did not see. Building the gates' trees first, one call a
  level, and the taps' trees last balanced each tap's registers to within
  12 ps.
* The SRAMs, hung on the nearest leaf as before, drew leaf wires of 100 um
  from the north quarters of the column to the south port band, which made
  part of the ``column_ne`` quarter 90 ps late (spread 91.6 ps). In those
  runs the hold buffers within 12 um of the south-east inner-end corner
  rose from 47 to 92, nearly all on scan inputs of the clockwise queue's
  rows. Each SRAM now has a tap of its own at its pin, matched like the
  others.
* Built with no routing rule on the trees (``-apply_ndr none``), the top
  stopped in global routing with 74 gcell edges short of tracks in the
  channels beside the slices' inner ends. That area is as full as before
  (146% to 159% of what detailed routing can fill at (519.8, 57.0) um), and
  the router clears its last short edges by giving up the rules of clock
  nets there: 58 in the second pass, only the 7 trunk nets here. With the
  tree builder's own rule on the trees below the taps it gave up 98 rules
  and finished, as in the second pass.

The step from the hub to the slices was chosen from the tree step's
estimate. Three repeaters a side put the slice pins at 258 ps and the
matched registers at 551 ps (late, SS), two put them at 244 ps and 537 ps,
since each stage costs 40 to 55 ps at SS whatever its length up to 125 um.
Feeding the spine and end taps from a branch buffer beside a repeater,
rather than from the repeater's own net, took 31 ps off the slice pins.

4 Taps
======

Each tap's late arrival at the slow corner is listed below: at the tree
step on estimated wires after the final repair (``4_1_cts.log``), and on the
routed layout with the sign-off extraction at SS, by
``flow/ring_stop/clock_tap_table.tcl``. The tap column is the arrival at the
tap buffer's input (a slice's clock pin for a slice), and the late column
the mean over the tap's registers, or for a slice its pin plus 1.05 times
the middle of the insertion delays that its view states. Spread is that of
the tap's own registers.

===================  =========  ====  ==================  ==================  ======
Tap                  Registers  Pads  Tree step tap/late  Routed tap/late     Spread
===================  =========  ====  ==================  ==================  ======
column_nw            4,453      7     342.2 / 544.5       354.9 / 559.0       17.3
column_ne            3,579      7     348.0 / 531.8       368.0 / 555.7       21.1
column_sw            275        10    411.7 / 552.6       425.6 / 571.0       5.1
column_se            483        9     396.3 / 538.9       420.5 / 563.4       5.0
west_spine           320        7     421.6 / 542.9       466.5 / 587.8       4.6
east_spine           320        7     420.1 / 540.9       466.7 / 593.8       9.1
west_end             342        6     428.4 / 550.3       507.1 / 630.2       4.5
east_end             342        6     426.7 / 548.8       523.0 / 646.0       5.5
slice0, slice2       slice      0     248.2 / 541.0       308.2 / 601.5       -
slice1, slice3       slice      0     247.1 / 539.9       301.3 / 594.6       -
8 SRAM taps          1 each     14    506.6 to 511.4 /    520.3 to 524.9 /    -
                                      546.5 to 550.7      560.4 to 564.8
===================  =========  ====  ==================  ==================  ======

At the tree step the taps lie within 21 ps of each other. Routed, they
spread over 90 ps: the taps at the end of long trunk wires came out later
than matched by 45 ps (spine) to 96 ps (end regions), the slices by 54 to
60 ps and the column by 13 to 24 ps. The same tree-step database, timed again in
a session of its own, already puts the slice pins at 290 ps and the end
taps at 482 ps. The estimate that the matching used, inside the tree step,
priced the trunk's long wires lower than any later session or the
extraction does, so the taps were matched on too fast a trunk. The trunk
pins show where the time goes.

.. code-block:: text

   pin                          tree-step database   routed, sign-off SS
   clock_trunk_hub/Y                   98.6                 97.8
   clock_trunk_east_1/A               121.9                130.7   slew 116.5 ps after 124.5 um
   clock_trunk_east_2/A               209.2                226.3   slew 110.6 ps
   clock_trunk_east_1_branch/Y        224.5                237.0
   clock_tap_east_end/A               482.4                523.0   after 260 um of branch and 6 pads

The global router also gave up the rule of most trunk nets at the crowded
channels, as its report lists. Two further builds were stopped at global
routing with 71 and 72 gcell edges short of tracks, like the build without
rules on the trees: one fed the end taps from a branch at the last
repeater (136 um of branch wire instead of 260 um), the other left the
trunk free of its layers. Neither was kept. The build without the layer
hold had matched its taps exactly as the kept one at the tree step.

5 Before and after
==================

The figures of the second pass and of the trunk are listed below. Flat
figures are from ``make flat-timing`` in function with both levels' sign-off
netlists and extraction (second pass ``build/analysis/flat`` of a189eeb,
trunk ``build/analysis/flat.trunk1``), arrivals being the middle of early
and late as the port budgets take them. Port registers are those on either
side of a slice pin, broadcasts left out.

=======================================  ==========================  ==========================
Figure                                   Second pass (a189eeb)       Trunk (42e7cd2)
=======================================  ==========================  ==========================
Tree step: insertion at the top's        269.7 to 588.0 ps           531.8 to 552.6 ps late
sinks, SS                                                            (tap means)
Tree step: skew                          318.3 ps                    20.8 ps between taps,
                                                                     up to 11.7 ps in a tap
Global routing: worst setup after        -117.6 ps                   -6.4 ps
repair
Hold buffers added at global routing     10,364                      1,558
Hold buffers in the final netlist        13,753                      8,620
Clock cells in the final netlist         548                         826 (11 trunk, 16 tap,
                                                                     171 matching, 628 tree)
Flat SS: skew, all registers             160.2 ps                    156.3 ps
Flat SS: insertion                       431.3 to 672.1 ps           449.4 to 683.4 ps
Flat SS: skew of the top's registers     138.6 ps                    98.0 ps
Flat SS: mean, top and slices            586.2 and 525.2 ps          526.7 and 540.4 ps
Flat SS: skew at the port registers      112.3 ps                    91.7 ps
Flat SS: port registers' mean, top       584.5 and 518.6 ps          535.3 and 533.9 ps
and slice side
Flat FF: skew, all registers             75.0 ps                     96.0 ps
Flat FF: insertion                       268.8 to 394.0 ps           257.7 to 398.1 ps
Flat FF: mean, top and slices            348.8 and 320.0 ps          295.3 and 327.8 ps
Flat FF: skew at the port registers      63.7 ps                     94.8 ps
Flat: setup WNS at SS                    -36.5 ps                    -7.8 ps
Flat: hold WNS at SS and FF              -28.2 and -26.6 ps          +27.2 and -1.7 ps
Flat: hold TNS at FF                     -1,540 ps                   -2.5 ps
Sign-off: setup at SS                    -38.2 ps, 26 endpoints,     -7.6 ps, 17 endpoints,
                                         -394 ps in all              -61 ps in all
Sign-off: hold at FF                     -5.1 ps, 4 endpoints,       -8.9 ps, 365 endpoints,
                                         -7.7 ps in all              -882 ps in all
Sign-off: minimum period at the slice    -23.8 ps                    -23.8 ps
pins (slice view, SS)
=======================================  ==========================  ==========================

The trunk puts the registers of both levels at one mean: the port
registers on the two sides of the slice pins are 1.4 ps apart at SS, where
they were 66 ps apart. The paths from the core ports into the slices' root
gate enables meet by 4.9 ps at least, where they missed by 38.2 ps, and
sign-off's worst setup now runs from slice 3's ``rx_hold`` through the
insertion mux to R3 in the east spine stretch, whose tap came out 45 ps
later than matched. Flat hold, which the port budgets over both levels decide,
went from -28.2 ps at SS and -1,540 ps in all at FF to a 1.7 ps miss.
Sign-off times the top alone and counts the port budgets from the top's own
mean, and its hold misses at the ring inputs grew from 4 to 365 endpoints,
because the end regions' R1 came out about 70 ps after that mean once
routed.
The skew figures over all registers are set by the slice's own spread
(156.3 ps at SS), which the trunk does not change.

6 Not run or open
=================

The flow's final report did not run on the kept layout: its extraction
refused four nets that touch other metal, among 14 shorts at the slices'
inner-end M5 pins (8 in the second pass, same cause as in the Top Routing
record), so its routed figures are those of the routed repair (setup
+1.1 ps, hold -9.9 ps at ``g_slice[2].u_slice/core_ingress_ready``) and the
routed tap table comes from the sign-off extraction. Flat timing ran in
function only, shift and memory test were not run. The sign-off command ran
``slack`` only, so its clock checks (port skew, clock slew) were not judged.

The remaining weakness is the estimate that the taps are matched on. A
match on the global router's parasitics, or a second match on the routed
layout as an ECO, would take out most of the 90 ps between taps and the
late end regions behind the sign-off hold misses. Matching with buffers
also tracks wires poorly across corners: at FF the top's registers spread
96 ps against 98 ps at SS. The eight SRAM taps take 14 matching buffers
each, since their branch leaves the hub; a branch from the column's own
matched chain would save most of them.
