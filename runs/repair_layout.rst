=======================
Repair Layout
=======================

1 Changes
=========

Four faults seen at the ports with legal input, and one eased target, were
repaired in one new layout of both levels. Each repair has a testbench case
that fails on the RTL of 9ed8102 and passes after it (commit messages of
the bench).

==================  ==========================================================  =========================
Fault               Repair                                                      Commits
==================  ==========================================================  =========================
Reset beats         Beats for a stop in reset or memory test stayed on the      d1da14f; bench 7885d69,
                    ring, so a direction could fill with them and a             ff716ec
                    reservation marked on one was never released. The ring
                    lanes now extract data beats for the stop by the same
                    rule in every mode, and the slices' input registers
                    capture them in reset too. A held entry takes its own,
                    any other is dropped.
Requests at reset   A configuration request taken one to four cycles before     a5b80a6; bench 555aa11
                    rst_n fell got no response. The decoder's request
                    pipeline and response register are now cleared by the
                    ring reset alone, and only a request whose first stage
                    meets the reset is dropped.
Port rate           0.468 to 0.477 lines a cycle at 48 and 64 entries against   47aaad8; port-rate bench
                    0.48. The staging has eight places a bank in place of six   7749519, ec5235e
                    (plan, section 9).
Bump pitch          The top's bumps were 25 um apart. M9 straps stand in pairs  b6b7cf0, 702b409 (Bump
                    with bumps on every second one, 24 bumps a rail at a 50 um  Array run record)
                    pitch.
Random workload     The workload run had no random destinations. A phase with   15b890a
                    them now gives the ring goal figures, which the design
                    misses (section 5); no RTL change was made for it.
==================  ==========================================================  =========================

The eight-place staging moved the slice's timing and pins, and three more
changes followed from the layouts below: a1570d1 (the tracker stages beats
under the drain window's register alone), 12f56cc (slice budgets of the
core inputs and ``scan_out``), 5a2d0b1 (core ingress pins every fourth M5
track) and a5b4585 (staging place gates open on the beats in the input
registers).

2 Slice layouts
===============

Each run took the slice from its RTL to GDS with 8 or 10 threads. The
figures are the flow's final report at SS.

====  ========  ==============  ============  ===================================================
Run   Commit    Setup (ps)      Hold (ps)     Finding
====  ========  ==============  ============  ===================================================
S1    47aaad8   -2.76           +13.78        rst_n (400 ps budget) through the tracker's holding
                                              term and beat_accept to the staging places' clock
                                              gate enables, all sixteen within 12 ps of zero
S2    a1570d1   +7.85           +12.14        view: setup arc of ``core_egress_valid`` 203.0 ps
                                              at SS (174.7 in release 1.0), hold arc 112.7 ps at
                                              FF (96.0); ``scan_out[2]`` clock to output 694 ps
                                              (515)
S3    12f56cc   +6.20           +3.56         arcs 146.3 and 92.0 ps, ``scan_out`` at most
                                              499.5 ps; ingress pins moved 7.3 um with the wider
                                              logic channel
S4    5a2d0b1   +0.83           +10.24        sign-off setup +0.1 ps at SS, line register to a
                                              staging place's gate enable; the top read the
                                              slice's minimum period as 1,001.3 ps
S5    a5b4585   +15.52          +6.73         final
====  ========  ==============  ============  ===================================================

3 Top layouts
=============

====  ====================  ====================  =======================================================
Run   Slice, top commit     Flow setup, hold ps   Finding
====  ====================  ====================  =======================================================
T1    S2, a1570d1           -110.45, +14.54       hold buffers on the core egress inputs (about 150 ps
                                                  at SS) against the slice's 112.7 ps hold arc, then
                                                  setup missed there; ``scan_out[32]`` -93.9 ps
T2    S3, 12f56cc           +21.2, +14.2 before   two shorts and two end-of-line faults on M6 at
                            extraction stopped    ``core_ingress_data[64]`` and ``[67]`` of slices 0 and
                                                  2, under a VDD M7 strap whose via stacks hold M5 in
                                                  the port band; ripping the nets up and routing them
                                                  again left the same faults
T3    S4, 5a2d0b1           +4.63, +14.41         no marker
T4    S4, 611f7ea           +18.00, +15.45        no marker; sign-off minimum period -1.3 ps at the
                                                  slices' clock pins, every other slack item met
T5    S5, a5b4585           +3.82, +15.44         no marker; not signed off, because the grid of
                                                  702b409 (Bump Array run record) came in
T6    S5, 4b39168           -2.58, +14.96         no marker; the signed-off layout (TNS -4.91 ps, at
                                                  ``core_egress_valid`` of slices 1 and 3)
====  ====================  ====================  =======================================================

The flow reads the core egress inputs more tightly than sign-off does: T6's
-2.58 ps there is +4.3 ps in sign-off (section 4).

4 Sign-off
==========

The slice's whole run (``signoff run signoff/port_slice.toml -j 8
--record``, 78 minutes) and then the top's (``-j 7 --record``, 51 minutes)
ran on S5 and T6 in a work tree of 4b39168. Both wrote their figures to
runs/signoff.csv, so their record checks were not compared. The top reads
the slice's report in its power, drop and levels checks, so it ran after the
slice's run had ended.

.. code-block:: text

   PASS  slack        54 of 54 items passed, 563 s
   PASS  drc          3 of 3 items passed, 1050 s
   PASS  mutants      2 of 2 items passed, 1239 s
   PASS  sdc          29 of 29 items passed, 4678 s
   SIGNOFF PASS port_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   PASS  slack        54 of 54 items passed, 434 s
   PASS  ir           2 of 2 items passed, 1070 s
   PASS  clocks       15 of 15 items passed, 1923 s
   PASS  mutants      2 of 2 items passed, 3041 s
   PASS  drc          3 of 3 items passed, 3067 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        5 of 7 items passed, 0 s
           fail bench_ring_cw_gbytes_per_s: 27.78 (at least 31.9) [open: ...]
           fail bench_ring_ccw_gbytes_per_s: 28.03 (at least 31.9) [open: ...]
   SIGNOFF OPEN ring_stop (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

The figures against release 1.0 are listed below.

==================================  ===================  ===================
Figure                              Release 1.0          4b39168
==================================  ===================  ===================
Slice setup at SS, hold at FF       +17.7, +10.8 ps      +27.1, +8.3 ps
Top setup at SS, hold at FF         +3.9, +1.1 ps        +4.3, +14.3 ps
Largest register clock slew, top    26.3 ps              24.8 ps
Top drop at the sign-off load       0.85% (96 bumps)     0.79% (48 bumps)
Slice drop at the sign-off load     0.46%                0.47%
Power at TT, top run / slice run    78.1 / 10.61 mW      81.8 / 11.44 mW
Cells placed, slice / top           36,274 / 48,729      40,582 / 48,329
Synthesized cells, slice / top      28,556 / 25,717      31,469 / 25,748
Mutants caught, top / slice         29 / 30 of 30        27 / 29 of 30
==================================  ===================  ===================

No test of the bench catches the top's three surviving mutants. Bit 5 of a
staging place's entry field is never set by an entry number below 32, the
count built. The gate enable of a staging place held open loads that place
at every edge, so a staged beat is overwritten by the inner channel's input
register before its bank writes it: a core is then delivered wrong data,
or a line under another beat's line and entry. A header row's gate enable
held open loads that row with the header of every later grant, so a queued
line can leave with another line's header (read from the RTL; not run at
the ports).

5 Measurements
==============

The project's measurements ran on the final netlists and sign-off
parasitics of T6 and S5, in the same work tree.

=============================  ==============================================================
Target                         Result
=============================  ==============================================================
``make scan-shift-LEVEL``      pass: 10 slice chains of 921 and 922 flip-flops, 48 top chains
                               of up to 979; every SRAM enable low through every shift
``make four-state``            pass, 1,327 cycles checked
``make bist-netlist``          pass, ``mbist_done`` 647 cycles after start
``make flat-timing``           fail: func and mbist setup -14.655 ps at SS (TNS -47.369 ps),
                               ``core1_egress_valid`` into slice 1's ``u_egress.ready_q``;
                               hold +30.456 ps at SS and +12.467 ps at FF; shift passes
``make power-ratio``           pass: full load 92.744 mW at TT (75.429 mW standard cells,
                               17.315 mW SRAMs estimated); idle 3.4% (5.4% at SS); one port
                               30.2% of standard-cell and 31.7% of total power
``make vt-gating``             pass: SLVT 0%; gated 99.91% (slice), 97.38% (top's own),
                               99.37% (stop)
``make ir-maps``               pass at 1.25 times full load: VDD top 1.051%, slice 0.637%,
                               summed 1.688%; VSS top 1.022%, slice 0.486%, summed 1.508%
``make clock-latency``         top register mean 546.4 ps (SS), 391.7 (TT), 303.8 (FF);
                               slices -18.7 to -2.6 ps from it at SS, +10.3 to +15.2 at FF
``make cell-classes-LEVEL``    slice 40,582 placed (31,734 logic, 533 clock tree, 5,592
                               repair, 2,723 hold); top 48,329 (25,923 logic, 634 clock
                               tree, 15,839 repair, 5,933 hold)
``make port-rate``             0.3253, 0.4835 to 0.4840 and 0.4855 to 0.4858 lines a cycle at
                               32, 48 and 64 entries (seeds 1 to 3)
=============================  ==============================================================

Flat timing failed on release 1.0 too, by 7.4 ps at the core egress inputs.
The slice's new core input budgets moved the worst of those paths from the
egress count register, behind the root gate, to the ready register ahead
of it: sign-off through the slices' views meets it by 4.3 ps, while flat
timing refers the top's input budget to the mean of both levels'
registers and reads it 19 ps tighter. A tighter slice budget on these
inputs would need another layout of both levels, which was not made.

6 Open and not run
==================

* Ring throughput under random destinations: 27.78 and 28.03 GB/s against
  31.9 (``signoff/pending``). No RTL change was made for it.
* Flat timing: -14.7 ps at SS (``signoff/pending``).
* The pipeline model was not run at a staging depth of eight: the run did
  not end within the five-minute limit of ``make model`` (models document,
  section 2.5).
* The bench's case of a reservation on a beat for a stop in memory test
  sees the stop's lines leave through the slots that the stop frees itself,
  so the one-slot-a-loop reservation path is exercised only briefly.
* The top's first whole run of T6 ran beside the slice's whole run and
  stopped at its power and drop checks, which read the slice's report
  before that run had ended; another run beside them was ended by the
  machine for want of memory. The top's whole run of section 4 ran after
  the slice's had ended.
* ``signoff run --release`` was not run.
