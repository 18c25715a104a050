==================================
Flat Timing and Utilization Repair
==================================

1 Changes
=========

Two figures of the repair layout of 4b39168 (Repair Layout run record) were
worse than before it: flat timing missed setup by 14.7 ps at SS, and the
slice started at 0.560 of its outline against the floorplan check's 0.55.
Both were mended in one new layout of both levels. Each failing check is
the project's own and fails on the layout of 4b39168: ``make flat-timing``
(section 5 of the Repair Layout run record) and the floorplan check, which
ends ``FLOORPLAN FAIL`` on that slice once it no longer passes a miss that
``signoff/pending`` lists (5dc5714).

==================  ==========================================================  ==========
Item                Cause and mend                                              Commits
==================  ==========================================================  ==========
Start utilization   Each of the sixteen staging places had its own 2:1 input    d2366e4,
                    mux. Push 1 lands one place after push 0, so with an even   96b11f8
                    depth the even places and the odd places each load
                    through one mux per bank. Synthesis went from 31,473 cells
                    and 8,242.9 um2 to 27,009 and 7,808.2 um2: the slice
                    starts at 0.530. The target placement density followed,
                    from 0.64 to 0.60 (section 2).
Flat timing         The top's routed repair timed the slices' input checks      dbea248
                    with the slices' clock pins 24 to 32 ps later than the
                    router reads them, figures from an older trunk. On the
                    layout of 4b39168 sign-off reads them 10 to 15 ps later at
                    SS and 9 to 13 ps at FF, against the top's mean. The hold
                    uncertainty at slices 1 and 3 was therefore 18 ps too
                    large, and the repair put three delay cells ahead of
                    ``core1_egress_valid`` at slice 1's pin: 47 ps at FF and
                    125 ps at SS, where sign-off through the views needed
                    about 8 ps at FF. Flat timing counts the core inputs from
                    the mean of both levels' registers, about 20 ps later at
                    SS than the top's own mean, and read those 125 ps as the
                    miss. The allowance is now the measured one.
==================  ==========================================================  ==========

Two other mends were tried in work trees and left. A slice hold budget of
-70 ps on the core inputs, so that the slice would pad the paths itself,
missed hold in the slice by 31.5 ps at FF: the egress places' direction
registers are clocked about 60 ps ahead of the slice's mean at SS and
20 ps after it at FF, so their core input paths have no room for more
delay. A setup budget of 510 ps (20 ps for the later mean of flat timing)
left the same registers at -0.7 ps in the slice's flow.

2 Slice layouts
===============

Each run took the slice from its RTL to GDS with 6 or 8 threads. The
figures are the flow's final report at SS (setup) and FF (hold).

====  ==============================  ===========  ===========  ======================================================
Run   Commit and settings             Setup (ps)   Hold (ps)    Finding
====  ==============================  ===========  ===========  ======================================================
U1    d2366e4, hold budget -70 ps     +6.43        -31.50       hold at the egress direction registers from
                                                                ``core_egress_tag``; no router marker
U2    d2366e4, setup budget 510 ps    -0.69        +11.67       setup at the same registers from ``core_egress_valid``
U3    d2366e4                         -            -            global route 14,380 tracks over, 1,933 markers after
                                                                detailed routing; stopped
U4    d2366e4, density 0.62           -            -            13,088 tracks over, 608 markers; stopped
U5    96b11f8 (density 0.60)          +14.78       +4.56        global route 5,056 tracks over, no marker; the
                                                                layout signed off
====  ==============================  ===========  ===========  ======================================================

3 Top layout
============

====  ====================  ====================  =======================================================
Run   Slice, top commit     Flow setup, hold ps   Finding
====  ====================  ====================  =======================================================
V1    U5, dbea248           +25.77, +14.37        no marker; two delay cells ahead of
                                                  ``core1_egress_valid`` at slice 1 (three on 4b39168),
                                                  one ahead of slice 0's
====  ====================  ====================  =======================================================

4 Sign-off
==========

The slice's whole run (``signoff run signoff/port_slice.toml -j 6
--record``, 86 minutes) and then the top's (``-j 7 --record``, 56 minutes)
ran on U5 and V1 in a work tree of dbea248. Both wrote their figures to
runs/signoff.csv, so their record checks were not compared. The top reads
the slice's report in its power, drop and levels checks, so it ran after
the slice's run had ended.

.. code-block:: text

   PASS  slack        54 of 54 items passed, 588 s
   PASS  drc          3 of 3 items passed, 784 s
   PASS  mutants      2 of 2 items passed, 891 s
   PASS  sdc          29 of 29 items passed, 5163 s
   SIGNOFF PASS port_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   PASS  slack        54 of 54 items passed, 679 s
   PASS  ir           2 of 2 items passed, 1148 s
   PASS  clocks       15 of 15 items passed, 2392 s
   PASS  mutants      2 of 2 items passed, 3243 s
   PASS  drc          3 of 3 items passed, 3341 s
   OPEN  goals        5 of 7 items passed, 0 s
           fail bench_ring_cw_gbytes_per_s: 27.78 (at least 31.9) [open: ...]
           fail bench_ring_ccw_gbytes_per_s: 28.03 (at least 31.9) [open: ...]
   SIGNOFF OPEN ring_stop (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

The figures against the layout of 4b39168 are listed below.

==================================  ===================  ===================
Figure                              4b39168              dbea248
==================================  ===================  ===================
Slice setup at SS, hold at FF       +27.1, +8.3 ps       +19.8, +7.3 ps
Top setup at SS, hold at FF         +4.3, +14.3 ps       +39.4, +4.3 ps
Flat setup at SS, hold at FF        -14.7, +12.5 ps      +23.3, +11.8 ps
Slice start utilization             0.560                0.530
Largest register clock slew, top    24.8 ps              30.0 ps
Top drop at the sign-off load       0.79%                0.79%
Slice drop at the sign-off load     0.47%                0.47%
Power at TT, top run / slice run    81.8 / 11.44 mW      82.8 / 11.40 mW
Synthesized cells, slice / top      31,469 / 25,748      27,005 / 25,767
Cells placed, slice / top           40,582 / 48,329      35,905 / 47,906
Hold buffers, slice / top           2,723 / 5,933        3,065 / 3,859
Mutants caught, top / slice         27 / 29 of 30        28 / 29 of 30
==================================  ===================  ===================

The top's setup item moved from ``core1_egress_valid`` into slice 1 to a
path of the configuration decoder (``u_cfg.request_word[17]`` to
``u_cfg.checked_error``). Its worst hold item is a ring input,
``ring_cw_in_beat[80]`` into ``u_cw_lane.r1_payload[80]``, +4.3 ps at FF,
where the routed repair kept 12 ps on the router's extraction. The two
surviving mutants of the top's draw are the inner input register's valid
bit of slice 3 held at 1 in bank 1's offer, which opens a staging place's
gate without a beat, and a header row's gate enable held open. The
slice's survivor holds a response term of a tracker row group's gate
enable at 1, which adds clock edges to rows whose registers hold by their
own logic. No test catches the first two (read from the RTL, not run at
the ports).

5 Measurements
==============

The project's measurements ran on the final netlists and sign-off
parasitics of U5 and V1, in the same work tree.

=============================  ==============================================================
Target                         Result
=============================  ==============================================================
``make flat-timing``           pass: func and mbist setup +23.347 ps at SS, worst at
                               ``ring_ccw_in_beat[93]`` into ``u_ccw_lane.r1_payload[93]``;
                               hold +29.812 ps at SS and +11.835 ps at FF (shift +9.570 ps)
``make scan-shift-LEVEL``      pass: 10 slice chains of 921 and 922 flip-flops, 48 top chains
                               of up to 979; every SRAM enable low through every shift
``make four-state``            pass, 1,327 cycles checked
``make bist-netlist``          pass, ``mbist_done`` 647 cycles after start
``make power-ratio``           pass: full load 93.584 mW at TT (76.271 mW standard cells,
                               17.313 mW SRAMs estimated); idle 3.3% (5.1% at SS); one port
                               29.6% of standard-cell and 31.2% of total power
``make vt-gating``             pass: SLVT 0%; gated 99.91% (slice), 97.38% (top's own),
                               99.37% (stop)
``make ir-maps``               pass at 1.25 times full load: VDD top 0.981%, slice 0.640%,
                               summed 1.621%; VSS top 1.032%, slice 0.492%, summed 1.524%
``make clock-latency``         top register mean 548.6 ps (SS), 392.7 (TT), 304.2 (FF);
                               slices -11.9 to +6.1 ps from it at SS, +13.3 to +20.5 at FF
``make cell-classes-LEVEL``    slice 35,905 placed (27,006 logic, 539 clock tree, 5,295
                               repair, 3,065 hold); top 47,906 (25,973 logic, 643 clock
                               tree, 17,431 repair, 3,859 hold)
``make port-rate``             0.3253, 0.4835 to 0.4840 and 0.4855 to 0.4858 lines a cycle at
                               32, 48 and 64 entries (seeds 1 to 3, RTL of d2366e4)
``make check-floorplan``       pass: start utilization 0.530, placed 0.605
``make handoff``               all 16 views, the manifest naming dbea248 with no local change;
                               minimum period of the slow views 974.2 ps (top), 985.2 (slice)
=============================  ==============================================================

With the corrected allowance the routed repair put two delay cells ahead
of slice 1's ``core1_egress_valid`` pin and one ahead of slice 0's, where
the layout of 4b39168 had three. A session of the flat timing script at SS
in func mode with a report from the core inputs added gives their worst
setup path +38.9 ps, into slice 3's ``u_egress.next_dir_q``, and
+43.9 ps into slice 3's egress ready register
(-14.7 ps into slice 1's on 4b39168), and their worst hold path +89.4 ps
at SS.

6 Open and not run
==================

``signoff run --release`` was not run. The ring throughput goals stay open
(``signoff/pending``). The slices' clock pins were measured against the
router on the layout of 4b39168 and applied to this one; the same
measurement on this layout was not made. Trial runs U1 to U4 were made in
work trees and are not commits of their own.
