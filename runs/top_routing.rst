=====================================================
Top Routing Faults, SRAM Clock Leaves and Merged GDS
=====================================================

1 Runs
======

These runs were made beside the second pass, on the slice of 69c7960. Of
their changes the flow keeps the renamed slice GDS of section 3. The sizing
of the SRAM clock leaves in section 2 was replaced by a buffer of its own at
each SRAM clock pin (Second Pass run record, section 3.1), which also
removes the slew miss, and the cures of section 4 were not kept.

The top was synthesized and placed once from the branch's start (29dd849)
with six threads (``make layout-ring_stop THREADS=6``), on the slice of
69c7960 with its LEF, timing views and scan order. Each change below was
then taken from the placed database through the clock tree, routing, the
routed repair, fill, the final report and the GDS merge (``make
finish-ring_stop THREADS=6``). Global routing figures are the router's final
congestion report, and markers are its own count after detailed routing,
checked again on the routed database with ``detailed_route -check_only``.
The sign-off command ran with ``--only electrical,structure,lvs`` on one
rebuilt layout (section 6); its routing check was not run.

2 Supply of the SRAM clock leaves
=================================

The slew miss of the sign-off run of 4878131 was not a gated clock without
a tree. The five pins over the limit are all on one leaf of the register
tree, and the leaf buffer's own output was the worst.

.. code-block:: text

   u_ccw_queue.read_pointer[0]$_DFFE_PP_/CLK    0.320000    0.330981   -0.010981 (VIOLATED)
   u_ccw_queue.read_pointer[1]$_DFFE_PP_/CLK    0.320000    0.330902   -0.010902 (VIOLATED)
   u_ccw_lane.holding$_DFFE_PP_/CLK             0.320000    0.330608   -0.010608 (VIOLATED)
   u_cw_lane.r2_res_stop[2]$_DFF_P_/CLK         0.320000    0.330573   -0.010573 (VIOLATED)
   clkbuf_leaf_43_fab_clk/Y                     0.320000    0.330530   -0.010530 (VIOLATED)

That leaf, a BUFx2 at (351.9, 78.8) sized by the tree builder for four
registers, also drove the clock pin of the counter-clockwise bank 0 64x21
SRAM at the south port band, about 70 um away. The SRAM clock pins are
taken off the clock net before the tree is built and hung afterwards on the
nearest register leaf (plan, section 4.4), so the tree builder never saw
that wire or the 25 fF pin.

The post-tree script now sizes up every leaf buffer that takes an SRAM, to
the cell named by the level's ``SRAM_CLOCK_DRIVER`` (BUFx6f for the top);
a buffer that is already larger stays. The slice sets no such cell and is
unchanged. In the rebuilt top, four of the six leaves that take the eight
SRAMs were BUFx2 and became BUFx6f; the other two were BUFx12f.

3 Slice cell in the merged GDS
==============================

The GDS merge reads the top's DEF first and then the slice's GDS, and it
joins cells of the same name. Both levels name the router's vias by their
cut pattern alone, and the two ``VIA45_1_2_58_58`` differ in their M4
enclosure.

.. code-block:: text

   top    VIA45_1_2_58_58 + RECT M4 ( -60 -48 ) ( 60 48 ) + RECT M5 ( -60 -23 ) ( 60 23 ) ...
   slice  VIA45_1_2_58_58 + RECT M4 ( -52 -12 ) ( 52 12 ) + RECT M5 ( -60 -23 ) ( 60 23 ) ...

The joined via cell drew both, so in the merged GDS of 4878131 the slice
cell reached from y = -0.048 to 55.128 um instead of -0.023 to 55.103 um,
and that one via cell was the only one of the slice's 214 cells that
differed. The top's GDS is now merged from a copy of the slice's GDS in
which every via cell carries the prefix ``port_slice_`` (made by
``flow/scripts/rename_gds_vias.py`` as a prerequisite of the merge). The
copy draws the same shapes as the slice's own GDS on every layer.

4 Routing faults at the slices' long-edge pins
==============================================

The 40 markers that the router left in the top of 4878131 fall into three
groups.

======================================  =======  ==========================================
Place                                   Markers  Kind
======================================  =======  ==========================================
Core-edge pins of the slices (M5)       30       10 shorts and 20 spacing markers against the
                                                 slice
Spine-edge pins of the slices (M6)      8        6 shorts between top nets, 2 end-of-line
Inner-end M4 pins of slices 0 and 2     2        shorts against the slice
======================================  =======  ==========================================

The slices' long-edge pins are M5 rectangles 0.084 um deep, and the slice's
abstract has M5 right behind them. At a core-edge pin the router drops a
VIA56 onto the M6 track that lies in the pin (152.208 um for slice 0),
whose M5 enclosure of 0.027 um reaches 0.015 um below the pin into the
slice's metal (short at 263.964, 152.189 um for ``net108``). At a spine-edge
pin the router climbs to M7 for the crossing of the spine, and two nets on
neighbouring pins 0.192 um apart (``rx_outer_beat[93]`` and ``[94]``) jog
on the one M6 track inside the pin row (59.344 um) in opposite directions,
so their jogs overlap; the same pair shorts again at the mirrored slice
across the spine. The router reports these places as "more nets than
tracks", and its extraction refuses the layout for them (RCX-0577).

Three cures were tried on the rebuilt top and judged from the router's
reports. None was kept.

- Obstructions on the layers above and below every slice pin, to keep vias
  off the pins. The first pass of detailed routing ended at 298 markers,
  most of them end-of-line keep-outs between the small obstructions and the
  top's wires along the slice edges, and later passes did not go below 228.
- Strips on M4 and M6 over the long-edge pin rows. The first pass ended at
  561 markers, 53 of them at the corners where the spine meets the inner
  ends of slices 0 and 2 ("an obstruction takes the tracks").
- The same strips over the core-edge rows alone. Detailed routing ended at
  236 markers, 161 of them at the core edges, where the router still put
  vias under the pins, inside the strips, against the slice.

Rerouting the 31 nets at the markers of the 4878131 layout with vias kept
inside their pins (``-via_in_pin_bottom_layer M5 -via_in_pin_top_layer
M5``) brought back the same 30 core-edge and 8 spine-edge markers. The
router does not leave these pins on M5 out of the slice. A VIA56 whose
enclosure stays inside a pin 0.084 um deep needs an M6 track within 0.015
um of the pin's centre. The top's M6 grid (offset 0.016 um, pitch 0.064 um)
gives one at the spine edges and at the core edges of slices 2 and 3, but
not at the core edges of slices 0 and 1, where all the core-edge shorts
are. Pins at least 0.118 um deep (the via's 0.054 um plus one M6 pitch)
would take a via on a track in every orientation. That is a change of the
slice's pin script and is left to the block owner, as is the spine-edge
jog fault.

The rebuilt top also routes worse than 4878131 away from the slice pins.
Without any cure the first pass ended at 581 markers, and the router's
further starts had not closed after 35 minutes (the best start reached 102
markers), with "more nets than tracks" at the corners of the west channel
and the spine (x 283 to 289 um, y 59 to 62 and 96 to 98 um). The same
happened with the routed repair after a first pass limited to 10 minutes,
and a limited pass without the repair left nets unrouted. Global routing
of the rebuilt top overflowed by 4,486 against 6,237 at 4878131, so the
cause lies in detailed routing at those corners, and it is not diagnosed.

5 Dead repair buffers
=====================

The structure check of 4878131 found 14 buffers without a driver. The
placement script removes such buffers since 4570a03; the rebuilt layout is
checked in section 6.

6 Results
=========

The layout that the sign-off checks ran on is the rebuilt top of 251d4db
with the core-edge strips of section 4 given on the command line
(``PRE_GLOBAL_ROUTE_TCL``), the only one of the rebuilt layouts whose
routing and routed repair finished in the time available. The strips are
not part of the flow. The router's figures for the layouts are listed
below.

=============================  ===================  ====================  ====================
Router's figure                4878131              Rebuilt, no cure      Rebuilt, core strips
=============================  ===================  ====================  ====================
Global routing overflow        6,237                4,486                 4,486
Markers, first pass            48                   581                   307
Markers after routed repair    40                   did not finish        236
Faults refused by extraction   26                   -                     49
Setup and hold after repair    +1.2 and +3.3 ps     -                     +5.8 and +3.2 ps
Pins at or over their limits   5                    -                     0
=============================  ===================  ====================  ====================

``signoff run signoff/ring_stop.toml --only electrical,structure,lvs -j 6``
ran on that layout. Its verdict is below. Structure and electrical fail
only on their pending rows, which the run asks to remove, and lvs on its
pending row for gds/cells and on shorts; the three rows are removed.

.. code-block:: text

   FAIL  structure    6 of 7 items passed, 72 s
           fail pending/undriven: nothing fails under the pending row ring_stop:structure:undriven: remove the row
   FAIL  electrical   19 of 20 items passed, 805 s
           fail pending/slew/*: nothing fails under the pending row ring_stop:electrical:slew/*: remove the row
   FAIL  lvs          6 of 8 items passed, 976 s
           fail shorts: 27 shorts: net14835 to net7253, _11426_ to net20868, _02066_ to net9802, ...
           fail pending/gds/cells: nothing fails under the pending row ring_stop:lvs:gds/cells: remove the row

The largest slew is now 300.2 ps at SS, at a data pin (``load_slew35758/A``),
in every mode, and no register clock pin is among the pins near the limit.
The dead buffers of 4878131 are gone: the structure check finds no undriven
net. The slice cell in the merged GDS is drawn as the slice's own GDS, and
the 27 shorts that lvs traces are the router's shorts of this layout. The
sign-off items are compared with those of 4878131 below.

=====================================  ========================  ========================
Sign-off item                          4878131                   Rebuilt, core strips
=====================================  ========================  ========================
structure undriven                     14 buffers                none
electrical slew, worst at SS           331.0 ps at a clock pin   300.2 ps at a data pin
lvs gds/cells                          slice cell differs        passes
lvs shorts                             -                         27
routing                                40 markers, 5 shorts      not run (236 markers)
=====================================  ========================  ========================

7 Not run
=========

The routing check of the sign-off command was not run on the rebuilt
layout: with 236 markers its verdict is known, and it takes about 90
minutes. DRC was not run. The flow's final extraction refused the layout
(RCX-0577), so there is no flow timing report on extracted wires.
