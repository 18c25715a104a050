=====================
Top Corner Routing
=====================

1 Question
==========

Detailed routing of the committed top flow (run F of the Top Clock Corners
run record, ded5a39) left 70 markers at the east slices' inner ends, 27 of
them in one window at (521.6, 99.7) um with more nets than tracks, and the
routed repair's rounds are undone for them. This record measures what the
top's router puts in that window, and gives two attempts to relieve it and
the committed flow's run on the machine of these runs. The slice and the
top's placement are those of 10d308f; the machine was laid anew, so every
level was built again from the committed files (slice: synthesis to GDS in
3 minutes on 8 threads; top: synthesis to global routing in about 20).

2 Measurement
=============

The top's global routing of 10d308f (``5_1_grt.log``) names the tightest
area at (519.8, 102.6) to (522.1, 104.9) um, 167% of what detailed routing
can fill, with 1.4% of the die above 100%. That area lies over slice 1
(MY), 4.4 to 6.7 um from its inner end and 5.4 to 7.7 um above its spine
edge, beside the window where detailed routing left its markers.

The slice's abstract leaves room there. Its obstructions, the slice's own
shapes grown until they merge (``write_views.tcl``), cover the last 20 um
of the spine edge to a depth of 6 um by 36% on M3, 71% on M4, 37% on M5
and 47% on M6, so the top's router uses the rest as capacity. The route
guides of the 185 nets that cross the window x 518 to 524 um, y 100 to
106 um, read with the routed database's connections (scripts run by hand
on the build folder, not committed), show:

- 58 nets on slice pins: ``rx_inner_beat`` of slice 1 and slice 3, which
  turn out of the spine into the channel beside the corner, and some
  ``cfg_rdata``, ``scan_in``, ``scan_out`` and ``tx_beat`` pins of the
  rows beside the corner;
- 127 nets of the top's own logic, most of them between the centre
  column's edge (x 480 to 500 um) and the stretch of spine under the
  corner (x 515 to 535 um), on the clockwise injection queue's head places
  (``u_cw_queue.g_head``, SDFH registers and OA331/OA332 selects).

The placement put 264 cells of ``u_cw_queue.g_head`` into the north-east
channel (x 503.7 to 515.4 um, beside slice 1's inner end) and 353 into the
spine from x 503.7 to 535 um. The north-west channel held 2 cells of the
counter-clockwise queue's head places, the south-west one 168 and the
spine beside the west corners 350.

3 Attempts
==========

========  ===========================================  ====================================
Attempt   Change                                       Result
========  ===========================================  ====================================
S         Slice: the spine-edge row of configuration,  The slice's own global routing
          reset and test pins on every eighth M5       failed (GRT-0116): the outgoing
          track, not every fourth, to halve the pins   beat row moved 22 um further over
          in each stretch of the corner                bank 1's macros, and 1,170 nets had
                                                       to cross the macros' edge at
                                                       x 214.3 um where the router counts
                                                       780 tracks; overflow 17,008
                                                       against 6,556, up to 170% at
                                                       (212.0, 10.3) um. Stopped there.
V         Top: soft placement blockages over the four  The channels took no cells, the
          channels between the column and the slices'  spine beside the east corners 499;
          inner ends (``regions.tcl``)                 global routing's tightest area the
                                                       same, at 138% (1.2% of the die
                                                       above 100%), wire 1,871,469 um
                                                       against 1,915,980. Detailed routing
                                                       (29.5 minutes, 8 threads) went from
                                                       15,932 markers to 47 at best and
                                                       ended with 173: 22 at (521.94,
                                                       99.78) um, and a new knot of 29 at
                                                       x 222.6 um, y 86 to 94 um, in the
                                                       spine under slice 0. The routed
                                                       clock matching then read setup
                                                       -136.0 ps and hold -5.2 ps on the
                                                       flow's extraction. Stopped there.
========  ===========================================  ====================================

Neither change is committed. Attempt S shows that the slice's spine edge
has no room to spread its rows: beyond bank 1 it has 56 um for 428 pins
at every fourth track, and the outgoing beat row already runs 38 um over
the macros. Attempt V shows that the channels' cells were not the cause:
the window filled again with the inner-end buses and the buffered nets
between the column and the spine, and the cells pushed out of the
channels crowded the spine instead.

4 Committed flow
================

The committed flow was then run again from the top's placement
(``make finish-ring_stop THREADS=8``), with the routed repair changed to go
straight to its plain rounds where markers remain (55326ee). Its global
routes equalled those above (1,915,980 um of wire), and every figure up to
the routed repair equalled those of run F on the earlier machine, so the
flow repeats exactly. The whole flow took 126 minutes.

==================================  =========  =========  =======  ========
Step                                Setup ps   Hold ps    Markers  Overflow
==================================  =========  =========  =======  ========
detailed routing (65.5 min)         -          -          70       -
routed clock matching, 4 buffers    -45.4      -18.4      46       0
plain round 1                       -17.8      +1.7       63       54
plain round 2                       -142.3     +1.7       49       856
plain round 3                       -14.8      +1.7       63       620
==================================  =========  =========  =======  ========

The slacks are the flow's, on its own extraction at SS and FF, from
``5_2_route.log``. Detailed routing left 27 of its 70 markers at
(521.59, 99.65) um; after the plain rounds 20 of the 63 lay there, 8 at
(514.25, 96.94) um at the north-east channel's mouth, and the rest in
smaller groups, 17 of them shorts on M6 and 7 on M7. The second plain
round's routing overflowed global routing around the knot, and its setup
slack fell to -142.3 ps before the third round mended it.

With shorts in the layout, the flow's final extraction refused it (RCX-0577,
53 faults of the layout, no parasitics kept), so the final report has no
timing and ``make finish-ring_stop`` failed after merging the GDS from the
final database, as it is written to do. ``make handoff`` stopped at the
top's first SPEF for the same reason, after the slice's views and the top's
GDS, netlist and LEF.

The layout of 55326ee was judged with
``signoff run signoff/ring_stop.toml -j 8 --only size,structure,placement,grid,macros,parasitics,corners,power,lvs,ir,routing,slack,clocks,electrical,levels,goals``
(``build/signoff/ring_stop``), beside the measurements of the Closure
Measurements run record. DRC, the constraint audits' own checks and the
function checks were left out.

.. code-block:: text

   PASS  size         2 of 2 items passed, 49 s
   PASS  structure    6 of 6 items passed, 58 s
   PASS  placement    4 of 4 items passed, 97 s
   PASS  grid         7 of 7 items passed, 207 s
   PASS  macros       15 of 15 items passed, 741 s
   PASS  power        3 of 3 items passed, 956 s
   PASS  parasitics   3 of 3 items passed, 976 s
   FAIL  electrical   19 of 20 items passed, 977 s
           fail pending/slew/*/SS: nothing fails under the pending row ring_stop:electrical:slew/*/SS: remove the row
   PASS  corners      14 of 14 items passed, 981 s
   FAIL  slack        46 of 55 items passed, 981 s
           fail hold/func/TT: -0.001907 ns (at least 0), core1_egress_valid to g_slice[1].u_slice/core_egress_valid; 2 of 25273 endpoints miss
           fail pending/output_setup/*/SS: nothing fails under the pending row ring_stop:slack:output_setup/*/SS: remove the row
           fail setup/func/SS: -0.025173 ns (at least 0), g_slice[1].u_slice/tx_beat[41] to u_ccw_queue.g_place[3].place_q[41]$_DFF_P_/D; 79 of 25273 endpoints miss, by 0.7984 ns in all
           fail hold/func/FF: -0.016427 ns (at least 0), core1_egress_valid to g_slice[1].u_slice/core_egress_valid; 14 of 25273 endpoints miss, by 0.1473 ns in all
   FAIL  lvs          6 of 7 items passed, 1223 s
           fail shorts: 25 shorts: net24073 to net24116, net15993 to net5502, _22779_ to net40991 to net5809, _22893_ to net7308, net23140 to net38699 and 20 more
   PASS  ir           2 of 2 items passed, 1498 s

The same misses stand in shift and mbist. The slew limits and the
``scan_out`` outputs, open on bab328f, now pass, and their pending rows
are removed. The setup misses are slice 1's outgoing beats into the
queues' place registers, whose nets pass the knot at that slice's corner;
the hold misses are core 1's egress valid input at slice 1's pin. Against
the closure top of bab328f (setup -63.6 ps on 320 endpoints, hold -12.7 ps
on 273) the setup miss is a third and covers a quarter of the endpoints,
and the ring inputs' hold miss is gone.

The run ended after 79 minutes:

.. code-block:: text

   OPEN  routing      4 of 23 items passed, 2541 s
           fail rules/Cut_Short/V6: 1 ... _22779_ and net5809 at 522.000 99.920 um
           fail rules/Lef58EolKeepOut/M6: 12 ... _11177_ and _22779_ at 521.956 99.904 um, ...
           fail rules/Lef58EolKeepOut/M4: 6 ... _11171_ and net24113 at 518.415 96.240 um, ...
   PASS  clocks       15 of 15 items passed, 4746 s
   PASS  levels       1 of 1 items passed, 1 s
   ERROR goals        1 of 7 items passed, 0 s
   figures: synth_cells=25717 die_area_um2=1.2559e+05 core_area_um2=1.2559e+05 cell_area_um2=7874.7
   wire_length_um=1.7212e+06 power_mw=80.381 period_ns=1 setup_slack_ns=-0.025173 hold_slack_ns=-0.016427
   SIGNOFF FAIL ring_stop (not signed off): 11 passed; failed: lvs, slack, electrical, goals; open: routing; ...

The routing check lists 77 violations in 19 rule items, at the same
places as the router's markers: over slice 1's inner-end corner
(x 518 to 522 um, y 96 to 103 um), at the north-east channel's mouth
(x 514, y 97 um), at the south-east corner (x 520, y 15 um) and at
x 222.7 um in the west spine. The clocks check passes, with the ports'
registers near their mean arrival. The goals check errs only on the bench
figures, which a run without the bench does not measure; the area goal is
met. The electrical and slack checks fail on the two pending rows that
nothing fails under any more, besides the timing misses above.

5 State after five attempts
===========================

The knot stands at the same window in every run: the east slices'
inner-end buses turn out of the spine beside the corner where the
configuration and outgoing rows meet the spine, and the top's router uses
the slice's free tracks over the corner for them. Together with runs E2,
E3 and H of the Top Clock Corners run record (M6 blocked over the slices
or their corners, half the global-route capacity along the inner ends)
this is the fifth attempt that did not clear it. What is left is the
floorplan: a deeper spine or wider channels, which the frozen outlines of
both levels do not allow without taking the room from the column or the
end regions, whose own widths were set by earlier overflows (plan,
sections 7.3 and 7.7).

6 Queue heads held in the column
================================

6.1 Cause
---------

A second reading of the placement of 10d308f, by instance name and place
(scripts run by hand on the build folder, not committed), found what the
top's own nets in the window connect. Each queue's head (``g_head``, four
entries of 320 bits, 1,196 cells) and the insertion muxes ahead of R3 (an
OA331 and an inverter a bit) lay between their inputs in the column and R3
in the spine: the clockwise head at x 494 to 516 um (median 504 um), y 75
to 114 um, half of it in the north-east channel and under slice 1's
corner, and its muxes at x 511 to 547 um. The counter-clockwise head lay
at x 290 to 314 um, lower in the spine. Between x 503.7 and 550 um the
placement held 614 head registers, 533 OA331/OA332 muxes and their
buffers, whose pins and nets filled the corner where the slice's inner-end
buses turn and its outgoing and configuration rows meet the spine.

``regions.tcl`` now holds each head and its muxes in the column beside the
spine on the side of the slices that its lane feeds (``east_head``,
x 439.7 to 499.7 um, y 51.4 to 105.2 um, and its mirror), with each R3
register's single-fanout input gates three levels deep; the R3 registers
stay in their own regions. The heads' buses then cross the corner as
straight wires to R3. The R2 regions end where the head regions begin,
since the placement check gives a place inside two regions to the one
written last and failed 1,593 head cells of run H1 for it.

6.2 Runs
--------

Each run started from the synthesized netlist of 10d308f on a work tree of
its own and went to GDS unless stopped; detailed routing took 1 to 4
minutes on 4 to 7 threads, where run F of section 4 took 65, since it
now ends once its markers lie where it finds more nets than tracks.
Overflow is global routing's, summed over its congestion report, and the
corner is the part of it in x 500 to 540 um, y 90 to 115 um.

===  ===========================================  ========  ======  ======  =======  ====================================
Run  Change against the committed flow            Overflow  Corner  Routed  Repair   Result
===  ===========================================  ========  ======  ======  =======  ====================================
F    none (section 4)                             10,980    2,581   70      63       setup -25.2, hold -16.4 ps, 25 shorts
H1   heads and R3 muxes held in the column        5,999     219     76      0        sign-off: routing and LVS clean,
                                                                                      1,593 cells failed the placement
                                                                                      check (regions overlapping), setup
                                                                                      -50.2, hold -16.8 ps
H2   H1 and a deeper spine: port bands of         8,018     261     219     230      140 markers beside the clockwise
     2.16 um, spine of 42.12 um                                                       SRAMs' pin edge; stopped
H3   H2 with head regions 44 um wide              10,168    275     41      36       markers along the south slices'
                                                                                      spine edge, whose M6 tracks no
                                                                                      longer align (2.16 um is 33.75 M6
                                                                                      pitches)
H4   H3 and the slice's corner closed on M4 and   9,348     438     200     83       stopped
     M6 in its abstract
H5   H1 and the slice's corner closed             8,657     417     -       -        392 markers at the ninth iteration;
                                                                                      stopped
H6   H1 and the queues' control registers held    6,307     264     -       -        about 40 markers after 23 minutes;
     in the column's middle                                                           stopped
H7   H1 with the R2 regions ending where the      13,840    368     0       0        sign-off: placement, routing and
     head regions begin                                                               LVS clean, setup -24.3 ps at SS (51
                                                                                      endpoints), hold -20.9 ps at FF (46)
                                                                                      and -5.5 ps at TT (4)
H8   H7 and the queues' control registers held    5,216     201     -       -        about 180 markers at the ninth
     north of the spine                                                               iteration; stopped
===  ===========================================  ========  ======  ======  =======  ====================================

"Routed" is the router's count after detailed routing, "Repair" after
the routed repair. Runs H2 to H4 show that the deeper spine gave shorter
wire (1.75 against 1.88 million um) but moved the slices off the M6 grid
that they share with the top, and run H5 that closing the slice's free
tracks at the corner costs more than it saves. The control registers of
H6 and H8 made detailed routing slower and were dropped. In run H1 the
routed clock matching left 4 markers and the plain rounds of the routed
repair none, at setup -33.3 ps on the flow's extraction, and
``route_eco.tcl`` now runs the routed repair after the plain rounds once
they have cleared the markers (3864f26). Run H7 is the committed flow
(3304053): detailed routing ended with no marker after 183 seconds, and
the routed repair took setup from -32.2 to -5.8 ps and hold from -12.8 to
-4.1 ps on the flow's extraction. Sign-off's routing check and LVS found
nothing on H1 and H7 but the pending rows that no longer had a failure
under them.

6.3 Clock as sign-off reads it
------------------------------

With the knot gone, the top's misses were those of the slices'
boundary: the slices' outgoing valids into the queues' control registers
(setup) and the core egress inputs into the slices (hold). Timing the
routed top of H1 from sign-off's parasitics and the flow's in one session
(scripts run by hand, not committed) gave the same wire totals (the west
trunk's last net 997 against 992 ohm, 10.7 against 10.2 fF) but later
arrivals at the long trunk's ends in sign-off's:

==============================  =========  =========
Clock pin                       SS, ps     FF, ps
==============================  =========  =========
west slices (0, 2)              +25.8      +21.9
east slices (1, 3)              +14.0      +11.5
end taps                        +16.4 to   +13.8 to
                                +18.0      +16.5
spine taps                      +4.5 to    +6.5 to
                                +7.6       +7.1
clockwise SRAM taps             +4.2 to    +4.9 to
                                +4.6       +5.2
column taps                     -1.1 to    +0.1 to
                                +1.4       +2.0
==============================  =========  =========

The flow matched its taps on its own extraction, so that sign-off saw the
slices late against the column: their outputs lost setup and their inputs
hold. ``clock_routed_match.tcl`` now matches each tap on its arrival plus
that difference (``CLOCK_TAP_BIAS``), and times the slices' own input
checks in the routed repair with the clock that sign-off reads at their
pins, by a setup uncertainty lowered and a hold uncertainty raised by the
difference (``CLOCK_SLICE_LATE``, measured on H9, where the slices'
matching buffers moved the east slices' difference to +31 and +27 ps).

===  ===========================================  =========  =========  ========================================
Run  Change against H7                            Flow's     Flow's     Sign-off (SS setup, FF and TT hold)
                                                  setup ps   hold ps
===  ===========================================  =========  =========  ========================================
H7   none                                         -5.84      -4.14      -24.3 (51), -20.9 (46), -5.5 (4)
H9   taps matched on sign-off's reading           -10.54     +1.38      -9.7, -19.6, -6.3
H10  as H9 with half the difference               -8.35      +2.66      -10.6 (18), -13.0 (12), pass
H11  H9 and the slices' pin uncertainties         -14.85     +2.12      -7.5 (12), -15.9 (14), -0.02 (1)
H12  H11 with trunk repeaters every 65 um, not    -27.61     +7.59      -25.4 (32), -10.3 (30), pass
     130, from H11's placement
===  ===========================================  =========  =========  ========================================

The flow's figures are its final report, which reads the constraints
without the pins' uncertainties; counts of missing endpoints in brackets.
Run H11 is the committed flow (f4d19c5); H12 is not committed. In every run detailed routing
and the routed repair ended with no marker, and the placement, routing
and LVS checks of sign-off passed where they were run (H7, H9, H10, H11).
Its worst setup path runs from slice 1's ``tx_valid`` to the
counter-clockwise queue's header bus, and its hold misses are the core
egress inputs of slices 1 and 3.

``make clock-latency`` on H9 with sign-off's parasitics gave the slices'
registers 4 to 11 ps after the top's mean at SS (593.5 ps) and 26 to
32 ps after it at FF (330.2 ps). The matching buffers at the taps are
cells, whose delay shrinks from SS to FF by half, while most of the
slices' path is the trunk's wire, which does not; so the slices fall
behind the top's registers at FF by about 22 ps more than at SS. At a
core egress input that difference decides: on H11 ``core1_egress_tag[11]``
has +20.7 ps of setup at SS and -15.9 ps of hold at FF, and a delay cell
that gives 16 ps at FF takes about 30 ps at SS, so the input's window
cannot hold both with cells alone.

Run H12 tried shorter trunk segments, to give the slices' path more cells
and less wire. ``make clock-latency`` on it with sign-off's parasitics put
the slices' registers 5 to 12 ps before the top's mean at SS (614.2 ps)
and 18 to 23 ps after it at FF (342.0 ps): the whole balance moved by
about 15 ps, which helped hold and cost setup, but the spread between the
corners stayed (29 against 22 ps in H11), since the matching buffers at
the taps still dominate the top's side.

6.4 Whole run of the top
------------------------

The layout of H11 (f4d19c5) was judged by the top's first whole sign-off
run, ``signoff run signoff/ring_stop.toml -j 10 --record`` at 3d55915, with
nothing else on the machine but the measurements below; it took 86
minutes, 81 of them in DRC, whose deck ran on 260 of the die's 1,296
windows.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 1372 s
   PASS  routing      6 of 6 items passed, 2627 s
   OPEN  slack        46 of 54 items passed, 639 s
   FAIL  clocks       12 of 15 items passed, 4258 s
           fail slew/func/TT: 61.727 ps (at most 60), u_cw_queue.g_head[2].store_q[52]$_DFF_P_/CLK; 17 of 10115 pins over
   PASS  drc          3 of 3 items passed, 4880 s
   PASS  goals        7 of 7 items passed, 0 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row ring_stop:record: remove the row
           note: 23 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL ring_stop (not signed off): 27 passed; failed: clocks, record; open: slack

The function checks (lock, design, bench, coverage, mutants, equivalence,
RTL proof, gate simulation), the constraint audits (exceptions,
constrained, sdc), size, structure, placement, grid, macros, parasitics,
electrical, corners, power (80.3 mW at TT), IR, LVS, routing, DRC, levels
and goals passed. The record check failed only on the pending row that
the run made unnecessary, and its 23 figures are now in
``runs/signoff.csv``. The clock check found a slew of 61.7 ps at TT
against 60 ps at 17 register clock pins: the clockwise queue's head entry
2, whose leaf buffer the tree builder placed at (484.2, 50.0) um, about
15 um from its 21 sinks in the held head region, with 15.8 fF of wire.
The tree builder put it there at the clock tree step, before any
legalization; the entries' clock gates see 64 to 66 ps on the tap's net.
The clock tree step of f4d19c5 already reports the largest slew at a
register as 67.2 ps on the north-east column tap and 74.2 ps on the
south-west one at its own estimate, against a target of 35.7 ps "where the
rows have room". A trial with head regions 16 um taller on each side of the
spine (H13, judged at the clock tree step and stopped) made it worse: 73.2
and 89.8 ps, with 45.8 and 39.4 ps of skew under those taps.

7 Open
======

The routing knot is closed: the layouts with the heads held route with no
marker, and sign-off's routing check, LVS and DRC pass on them. The top
misses setup by 7.5 ps at SS and hold by 15.9 ps at FF on f4d19c5, and a
clock slew limit at one head entry's leaf buffer, whose placement in the
held region needs the tree builder's clusters kept near their sinks. The hold
misses need the top's taps to keep their share against the slices across
corners, which the cell-built matching does not: matching on a blend of
SS and FF, or matching the slices with buffers on the trunk rather than at
the taps, are the next steps. They are not made here.

