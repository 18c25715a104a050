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

7 Trunk Rule and Matching on Global Routes
==========================================

7.1 Runs
--------

The scripts of 42649fa were run from the same placement (040c8c0, slice
views of 7a0f47d, which are those of the old slice): the clock tree step
and global routing once for each change below, then
``make finish-ring_stop THREADS=4`` from the kept global routing, and the
sign-off command with ``--only slack,clocks``
(``build/signoff/ring_stop.trunk3``). The figures before are those of
42e7cd2 (``build/signoff/ring_stop.trunk1``).

7.2 Cause
---------

The trunk's rule asked for twice the width on M6 and M7. The kit's width
table for these layers allows 32 nm, then 160 nm and wider, so the detailed
router built no trunk wire at the rule's width. Its report on 42e7cd2 says
so, and every trunk segment in that ``6_final.def`` is marked ``TAPER``.

.. code-block:: text

   Wires of wide rules on M6 M7 keep the least width and are written as
   taper, without the rule's spacing, since the cuts under them have to be
   as wide as the metal, or the layer's table of widths lacks theirs.
   2194 um of the wire of nets with a non-default rule are written as TAPER.

The estimate at the clock tree step prices a net by its rule, so it timed
the trunk at half the resistance that was built. With the width taken out
of the rule, and nothing else changed, the slices' clock pins moved from
248 ps to 291 ps (late, SS) at that step, which is most of the 54 to 60 ps
by which they came out later once routed in section 4. The global router's
report of rules given up, which section 4 took for the cause, is the
smaller part. The router gives up the rules of clock nets that cross the
crowded gcell edges beside the slices' inner ends until none is short. In
every run, with either rule, it gave up those of 7 of the 11 trunk nets in
its first rounds (hub, column, ``west_1``, both branches and both SRAM
branches) and that of ``east_1`` in a later incremental route.

7.3 Fix
-------

The trunk's rule is now twice the spacing at the least width
(``create_ndr -spacing {M6:M7 *2}``), which the detailed router can build,
and the estimate prices the wire that is built. ``flow/ring_stop/
clock_trunk_route.tcl`` runs before global routing and stops the flow if a
trunk net has lost its rule by then (seen to fail with the rule taken off
``clock_trunk_west_2_net``). Holding the trunk nets first with a length
limit did not keep their rules, and global routing then ended with 66
gcell edges short, as it also did without the limit: the router needed
more rounds to give up rules, and now gets 60 (``GLOBAL_ROUTE_ARGS``),
after which it gives up 95, 6 and 1 rules and finishes.

``flow/ring_stop/clock_rematch.tcl`` runs after global routing and its
repair. It times the taps on the global routes
(``estimate_parasitics -global_routing``), and moves every tap but the
slices to the slices' mean, adding matching buffers at an early tap's pin
and taking them from a late one, in two rounds, each closed by detailed
placement and an incremental global route.

7.4 Taps
--------

Each tap's late arrival at SS is listed below, as in section 4: at the
clock tree step after its repair (``4_1_cts.log``), on the global routes
before and after the second matching (``5_1_grt.log``), and on the routed
layout with the sign-off extraction at SS. The flow's own final report did
not run (section 7.6), so the routed column was timed from
``build/signoff/ring_stop.trunk3/parasitics/SS.spef`` by
``clock_tap_table.tcl`` in a session of its own. Pads are those of the
kept layout.

===================  ====  =========  =========  =========  =========  ======
Tap                  Pads  Tree step  Global     Matched    Routed     Spread
                                      routes     again                 routed
===================  ====  =========  =========  =========  =========  ======
column_nw            8     583.5      612.9      590.2      563.3      26.6
column_ne            8     588.2      620.4      598.7      565.7      20.1
column_sw            10    601.0      630.2      585.2      558.6      6.0
column_se            10    595.7      615.9      592.4      570.5      5.1
west_spine           7     596.3      614.5      595.6      563.9      6.3
east_spine           7     593.1      615.0      593.3      558.6      15.4
west_end             4     583.2      602.8      585.6      557.1      11.9
east_end             5     580.3      600.1      601.3      575.6      4.7
slice0, slice2       0     587.7      601.2      603.6      570.5      -
slice1, slice3       0     586.0      579.6      581.6      563.0      -
8 SRAM taps          15    586.5 to   591.2 to   591.9 to   577.0 to   -
                           591.6      599.2      598.5      581.5
===================  ====  =========  =========  =========  =========  ======

Routed, the registers' taps and the slices lie within 18.5 ps of each
other (557.1 to 575.6 ps), and the SRAMs up to 6 ps after them, where
42e7cd2 spread over 90 ps. The tree step's estimate now misses the routed
taps by 5 to 42 ps, all in one direction, and the matched global routes
come out 15 to 35 ps later than routed. The second matching took one or
two buffers from every column and spine tap and from ``west_end``, and none
from ``east_end`` or the SRAMs. It could
not close the 22 ps between the west and east slices on the global routes,
since the slices have no matching buffers. Routed, the two sides are 7.5 ps
apart.

The detailed router built the trunk at its rule on 342 of its 346 M6 and M7
segments, against none of about 1,100 in 42e7cd2, whose trunk stepped
between tracks every few microns. Of all rule wire in the layout it wrote
63 um as taper, against 2,194 um.

7.5 Before and after
--------------------

The figures of 42e7cd2 and of this build are listed below. Routed repair
figures are from ``5_2_route.log`` (the flow's extraction), sign-off figures
from the sign-off command's ``slack`` check.

=======================================  ====================  ====================
Figure                                   Trunk (42e7cd2)       Trunk rule fixed
                                                               (42649fa)
=======================================  ====================  ====================
Routed taps, late at SS (sign-off        555.7 to 646.0 ps     557.1 to 581.5 ps
extraction), SRAMs included
Routed taps without the SRAMs            555.7 to 646.0 ps     557.1 to 575.6 ps
Trunk M6 and M7 segments at the rule     0 of 1,097            342 of 346
Rule wire written as taper               2,194 um              63 um
Global routing: worst setup after        -6.4 ps               -63.3 ps
repair
Routed, before the routed repair         not recorded          -8.4 ps setup
Routed repair: setup and hold            +1.1 and -9.9 ps      +4.3 and +9.3 ps
Detailed routing violations left         52                    55
Hold buffers in the final netlist        8,620                 5,519
Matching buffers                         171                   179
Sign-off: setup at SS                    -7.6 ps, 17           -4.9 ps, 1 endpoint
                                         endpoints, -61 ps
Sign-off: output setup at SS             +78.9 ps              -11.5 ps, 4
                                                               endpoints, -30 ps
Sign-off: hold at FF                     -8.9 ps, 365          -0.9 ps, 1 endpoint
                                         endpoints, -882 ps
Sign-off: minimum period at the slice    -23.8 ps              -23.8 ps
pins (slice view, SS)
=======================================  ====================  ====================

The tap spread at the ring inputs was what sign-off hold missed on: the end
regions now sit within 10 ps of the slices' mean, and hold at FF misses by
0.9 ps at one ring input (``ring_ccw_in_beat[36]``), where it missed by
8.9 ps at 365. Setup at SS misses by 4.9 ps on the same kind of path as
before, from slice 3's ``rx_hold`` to R3 in the east spine stretch. A new miss
appears at the outputs: slice 1's ``scan_out[3]`` reaches ``scan_out[13]``
11.5 ps late in function and memory test, through an unbuffered wire of
21 fF at the slice pin (148 ps of slew, 650 ps from the slice's clock
pin).

7.6 Not run or open
-------------------

The flow's final report stopped again: its extraction refused 8 faults of
the layout, among the 55 violations that detailed routing left at the
slices' inner-end pins. The routed figures above come from the routed
repair and from the sign-off extraction. Flat timing was not run, nor the
tap table at FF.

The repair at global routing inserted no buffer. Every round of buffering
was taken back, and the repair went from -166 ps to -63.3 ps. The same
step on the same placement with the scripts of 34f8340 (width rule, no
second matching) went from -193 ps to -15.1 ps, removing 2,213 buffers and
inserting 4,247. The cause was not found. The routed
repair recovered setup to +4.3 ps on the flow's extraction, but the
unbuffered slice output above is likely a result of it.

The global router still gives up the trunk's rule on 8 of its 11 nets to
clear the channels beside the slices' inner ends, and may then price those
nets at least spacing, while the detailed router builds the rule on all of
them. This may account for part of the 15 to 35 ps by which the global
routes are later than the routed layout. The slices have no matching buffers, so
their 22 ps between west and east on the global routes could not be
matched out (7.5 ps routed).

The sign-off ``clocks`` check (port skew and clock slew) was still
running when this record was written, and is not judged here.

The build used the placement of 040c8c0 and the slice views of 7a0f47d,
not the RTL and slice merged at 34f8340.
