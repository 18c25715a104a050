==================================
Slice Pins and Abstract at the Top
==================================

1 Runs
======

The slice of 1da9696 was laid out with ``make layout-port_slice THREADS=4``
and its views written with ``make abstract-port_slice THREADS=4``. The top
was then laid out on it with ``make layout-ring_stop THREADS=4``, from
synthesis to the merged GDS. Both levels carry the RTL and outline of
040c8c0. The sign-off command ran on the slice with ``--only
drc,lvs,ir,routing`` (``build/signoff/port_slice.pins1``) and on the top
with ``--only routing`` (``build/signoff/ring_stop.route1``). The figures
before are those of the slice of 7a0f47d and the top of a189eeb (Second
Pass run record, section 4).

2 Causes
========

The routing check of the a189eeb top found 22 markers, and DRC two M6.S.2
markers. All lie where the top's wires meet a slice pin or the slice's
abstract, and none is a fault of the slices' own layout. They are listed
below by place.

==========================================  =======  ===============================================
Place and rule                              Markers  Cause
==========================================  =======  ===============================================
Inner ends of slices 1, 2 and 3, Short/M5   8        the top's vias onto the M4 pins reach into the
                                                     0.4 um M5 routing obstruction beside the row,
                                                     which the abstract wrote as metal
Spine edge, ``rx_outer_beat[300]`` of       8        the slice's own via sat inside this lone pin,
each slice, Lef58EolKeepOut/M5                       so the abstract had an obstruction of exactly
                                                     the pin's shape, whose corners fell in the
                                                     end-of-line keep-out of the top's wire
Spine edge of slice 3, ``scan_out_6`` and   4        neighbours three M5 tracks (0.144 um) apart
``scan_out_7``, Lef58EolKeepOut/M6 and               came down from M7 over the slice and jogged
Lef58SpacingEndOfLine/M6                             towards each other on the one M6 track inside
                                                     their pins, 0.034 um apart
Core edge of slice 1, Metal Spacing/M4      1        a via inside the 0.084 um pin put its M4
                                                     within the wide-metal spacing of the slice's
                                                     merged M4 obstruction under the pin
Over slice 3, Metal Spacing/M6              1        the merged M6 obstruction counted as wide
                                                     metal (0.072 um spacing) where the slice's
                                                     metal is wires of the least width
==========================================  =======  ===============================================

The two DRC markers are the jogs of ``scan_out_6`` and ``scan_out_7``.

.. code-block:: text

   Short/M5: inst:g_slice[2].u_slice and net21986 at 286.572 23.071 um
   Lef58EolKeepOut/M5: inst:g_slice[0].u_slice and net18719 at 121.824 97.284 um
   Lef58SpacingEndOfLine/M6: g_slice[3].u_slice_scan_out_6 and g_slice[3].u_slice_scan_out_7 at 517.156 59.344 um
   Metal Spacing/M4: inst:g_slice[1].u_slice and net2219 at 627.151 152.244 um
   Metal Spacing/M6: inst:g_slice[3].u_slice and net34062 at 537.856 29.200 um

The routing check of the earlier top of 4878131 (Top Routing Faults run
record, section 4) showed the remaining cause at the core edges: a via from
M6 onto a 0.084 um pin needs an M6 track within 0.015 um of the pin's
centre, which the MX and MY copies do not always have.

3 Changes
=========

The slice's pin order, edges and tracks along the edges are kept, except
for the two rows named below, and the M5 pins keep their spacing from the
strap pairs.

- Every long-edge M5 pin is 0.12 um deep instead of 0.084 um: the via's
  0.054 um of M5 plus one M6 pitch, so that every copy has an M6 track
  inside every pin.
- After the power grid, the slice keeps M4 and M6 clear over each long-edge
  pin, in a window as deep as the pin and 0.06 um wider on either side
  (``flow/port_slice/pin_access.tcl``). The windows are routing
  obstructions. Made before the grid, they had pdngen cut the VSS strap at
  the spine edge into 34 pieces.
- The configuration row and the outgoing-beat row at the spine edge take
  every fourth M5 track instead of every third. Two jogs from M7 onto pins
  0.192 um apart stay at least 0.074 um apart. The outgoing row now starts
  at x = 176.3 um instead of 199.2 um, still clear of the clock pin.
- The abstract leaves out the slice's routing obstructions (the windows and
  the inner-end M3 and M5 strips), which hold no metal, and gives its M6
  obstructions ``DESIGNRULEWIDTH`` of the least width. The slice's M6 straps
  are written again as its supply pins, so their wide spacing still holds.

Before the top was rebuilt, each change of the abstract was checked with
OpenROAD's ``drt::check_drc`` in small boxes of the a189eeb top, with its
own wires. Without the obstructions the inner-end short went, and with the
least width on the merged obstructions the M6 and M4 spacing markers went.
With the new slice's abstract the end-of-line markers at
``rx_outer_beat[300]`` went, since the slice's wire now runs on from the
pin, and so did the M4 spacing marker. The least width is given on M6 alone,
because the slice's M4 and M5 obstructions also hold the grid's wide straps
and via pads, which are not written as pins.

4 Results
=========

4.1 Slice
---------

The slice's figures are compared below. The slice sign-off ran with
``--only drc,lvs,ir,routing``.

==============================  ========================  ========================
Figure                          7a0f47d                   1da9696
==============================  ========================  ========================
Setup at SS, flow               +10.8 ps                  +17.6 ps
Hold, flow                      +10.5 ps                  +10.5 ps
Router's markers                0                         0
Sign-off routing                pass                      pass (6 of 6)
Sign-off drc                    pass                      pass (36 of 168 windows)
Sign-off lvs                    pass                      pass (7 of 7)
VSS drop                        0.29% (2.03 mV)           0.29% (2.02 mV)
VDD drop                        0.29% (2.02 mV)           0.32% (2.25 mV)
==============================  ========================  ========================

The power grid keeps the shapes and vias of 7a0f47d, by count on every
layer, with the six M6 straps of each supply at full length. The VSS drop
is unchanged. The worst VDD point is now a clock leaf buffer in the middle
of the slice (91.8, 26.19 um), away from the pins.

.. code-block:: text

   PASS  routing      6 of 6 items passed, 1238 s
   PASS  ir           2 of 2 items passed, 1735 s
           ir drop/VDD pass 0.32143 % (at most 0.6), 2.25 mV at clkbuf_leaf_0__08635_ (91.8, 26.19)
           ir drop/VSS pass 0.28929 % (at most 0.6), 2.02 mV at rebuffer4423 (217.809, 9.18)
   PASS  drc          3 of 3 items passed, 1973 s

4.2 Top
-------

The top's router ended detailed routing with no marker (15,243 after the
first pass), and its routed repair left none. The final extraction took the
layout.

The sign-off routing check finds no marker, no open and no short on 67,931
signal nets. It fails only on its pending row, which is removed.

.. code-block:: text

   FAIL  routing      6 of 7 items passed, 1245 s
           fail pending/rules/*: nothing fails under the pending row ring_stop:routing:rules/*: remove the row
   rules pass 0 violations
   shorts pass 0 shorts
   opens pass 0 of 67931 signal nets open

The markers by rule are compared below.

==============================  =======  =========
Rule                            a189eeb  1da9696
==============================  =======  =========
Short/M5                        8        0
Lef58EolKeepOut/M5              8        0
Lef58EolKeepOut/M6              3        0
Lef58SpacingEndOfLine/M6        1        0
Metal Spacing/M4                1        0
Metal Spacing/M6                1        0
Routing check, all              22       0
Router's own count              49       0
DRC M6.S.2                      2        running
==============================  =======  =========

At ``g_slice[3]`` the nets of ``scan_out_6`` and ``scan_out_7`` now come
down on M5 from the spine and climb to M6 outside the slice.
Signal wire grew from 1,659,107 to 1,695,454 um and vias from 1,029,572 to
1,078,312. The top was rebuilt from synthesis, so not all of that comes from
the pins, though the outgoing beats now leave the slices 23 um farther from
the centre column.

The flow's final report of the top gives setup -18.7 ps (TNS -148.8 ps) and
hold +3.6 ps. The misses run from the core ports into the slices' timing
views, the class of the open setup rows. The worst now ends at
``core_ingress_ready`` of slices 0 and 2 (-18.7 and -17.8 ps), ahead of
``core_egress_valid`` (-11.2 ps). This record does not trace that change.

5 Not run
=========

DRC of the rebuilt top was started once its routing check was clean
(``--only drc``, four cores, ``build/signoff/ring_stop.drc1``) and had not
reported when this record was written. The deck had finished 99 of its 260
windows, whose raw output holds no M6.S.2 marker, so the M6.S.2 row stays
in the pending list until the check reports. The top's lvs, slack,
electrical and other checks were not run on this layout, and neither level
had a whole sign-off run. The slice's timing above is the flow's final
report, not the sign-off command's slack check.

The M6 obstruction width holds only while the slice's M6 signal wires are
of the least width. They are: the clock tree's rule keeps the least width
and doubles the spacing. A wider M6 wire in the slice would be judged by DRC
on the merged GDS alone.
