======================
Closure Sign-off Runs
======================

1 Slice
=======

The slice of the closure RTL, with the pins and abstract of 1da9696 and the
hold and clock changes of 46a6d6a, was laid out at a516f7a with
``make layout-port_slice THREADS=8`` and its views written with
``make abstract-port_slice``. The flow's final report gave setup +6.7 ps at
SS and hold +11.5 ps, with no router marker. The whole sign-off run was made
at 5c7a8f6 with ``signoff run signoff/port_slice.toml -j 4 --record``, with
six times the default time-outs. The top's layout, the top's first
detailed routing and a CI rehearsal ran on the machine beside it, so the run
was not alone.

The checks that bound the run's time are listed below. The four constraint
audits finished in 133 minutes, against the 60 minutes that stopped them in
the second pass.

==============  ==========  =========================================
Check           Seconds     Result
==============  ==========  =========================================
equiv           825         pass, compared with ``scan_en`` at 0
bench           2,464       pass, 15 of 15
drc             3,278       pass, on 36 of the die's 168 windows
gatesim         3,301       pass, 24 of 24
mutants         3,844       fail, 25 of 30 caught (bar 85%)
exceptions      7,976       pass, 3 of 3
clocks          7,977       pass, 15 of 15
constrained     7,977       pass, 26 of 26
sdc             7,984       pass, 29 of 29
==============  ==========  =========================================

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 3844 s
           fail all: 83.333 % (at least 85), 25 of 30 caught
   PASS  slack        54 of 54 items passed, 1390 s
   SIGNOFF FAIL port_slice (not signed off): 27 passed; failed: mutants

The run's figures, which ``--record`` wrote to ``runs/signoff.csv``, are
listed below against those of the second pass.

====================  ==================  ==================
Figure                7a0f47d             a516f7a
====================  ==================  ==================
Setup slack at SS     +25.4 ps            +17.7 ps
Hold slack at FF      +8.9 ps             +10.8 ps
Power at TT           11.24 mW            10.61 mW
Cell area             6,345.1 um2         5,802.2 um2
Synthesized cells     28,170              28,556
Placed cells          42,059              36,274
Hold buffers          8,267               2,112
Die area              14,883.5 um2        14,883.5 um2
====================  ==================  ==================

The placed cells come from ``make cell-classes-port_slice`` on the routed
database (28,753 logic, 441 clock tree, 4,968 repair and 2,112 hold
buffers).

The five mutants that survived were given bench tests (89296bf), each shown
failing on its mutant made by hand. The mutant check, run again on its own
at 261f5b4 (``build/signoff/port_slice.mutants2``), then caught 29 of 30 and
19 of 20 in control logic in 392 seconds.

The same layout (the slice's flow, RTL and constraints are unchanged from
5c7a8f6 to 4960795) was then judged by a second whole run at 4960795 with
``signoff run signoff/port_slice.toml -j 4 --record``, with the top's
layout runs beside it on 4 to 8 threads. It passed in 125 minutes, and
wrote the same 22 figures to ``runs/signoff.csv`` as the first run, so the
file did not change.

==============  ==========  =========================================
Check           Seconds     Result
==============  ==========  =========================================
equiv           493         pass, compared with ``scan_en`` at 0
bench           1,388       pass, 15 of 15
drc             2,601       pass, on 36 of the die's 168 windows
gatesim         2,719       pass, 24 of 24
mutants         3,068       pass, 2 of 2 items
exceptions      7,462       pass, 3 of 3
sdc             7,469       pass, 29 of 29
==============  ==========  =========================================

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 3068 s
           note: survivor 22 (all): rtl/tag_tracker.v:576: u_tracker.clear_held stuck at 0 in '!clear_held'
           note: survivor 95 (control): rtl/delivery_queue.v:160: u_tracker.u_delivery_queue.write1[56] stuck at 1
   PASS  slack        54 of 54 items passed, 1058 s
   SIGNOFF PASS port_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Two mutants of the draw survived, one in each group (the notes above
name them). Neither is what its one-line description suggests. Survivor 22
changes only line 3's copy of the map bit's ``!clear_held`` term, and the
resets run held a tag on line 1 only. Survivor 95 removes only the
``packed2`` write of delivery slot 56, so that slot keeps its old line when
three or four lines are written from place 54 in one cycle. The bench now
holds tags on lines n to 2n-1 for n = 1, 2, 4 to 32 through an ``rst_n``
pulse and expects a drop for each held line's beat (8f60713), and runs the
delivery bursts a second time so that their last event writes three lines
from place 54 (00a8d6b). Each new case was seen failing on its mutant made
by hand, in both simulators. The slice's mutant check alone, with the bench
of 00a8d6b, then caught 30 of 30 and 20 of 20 in control logic; the resets
run grew from 35,318 to 38,179 cycles and the responses run from 6,803 to
7,608.

2 Top
=====

No whole run of the top was made in this pass. The closure top combines the
closure RTL, the slice of a516f7a and the trunk. It was synthesized and
placed at 5c7a8f6. Its first attempt stopped at global routing (GRT-0116 at
4,620 overflowing tracks), and its second was ended by the flow's 60-minute
time-out in the routed hold repair, with 1,118 endpoints inside the 12 ps
margin. The third ran from the second's global routes, matched on them at
bab328f, to GDS. That make target had kept the tree step of the first
attempt, which built the trunk with its earlier rule of double width, and
``make finish-LEVEL`` now removes the later stages' results first. The
routed repair found 2,145 hold endpoints inside its 12 ps margin and added
2,573 hold cells, which detailed routing then cleared from 3,370 markers.

The checks run on this layout (``--only``, ``build/signoff/ring_stop``) are
listed below.

==============  ===================================================
Check           Result
==============  ===================================================
size            pass
structure       pass
placement       pass
grid            pass
macros          pass
parasitics      pass
corners         pass
power           pass, 81.0 mW at TT
lvs             pass
ir              pass, VDD 0.91% (6.4 mV), VSS 0.77% (5.4 mV)
routing         pass, no marker
goals           area goal met (125,594.5 um2); the bench goals have no
                figure in a run without the bench
electrical      fail, 7 slews over 320 ps behind hold cells at SS
slack           fail, 47 of 55 items
==============  ===================================================

.. code-block:: text

   fail setup/func/SS: -0.063621 ns, core2_egress_tag[11] to g_slice[2].u_slice/core_egress_tag[11];
        320 of 25273 endpoints miss
   fail hold/func/FF: -0.012662 ns, ring_cw_in_beat[249] to u_cw_lane.r1_payload[249]$_DFF_P_/D;
        273 of 25273 endpoints miss
   fail output_setup/func/SS: -0.011503 ns, g_slice[3].u_slice/scan_out[0] to scan_out[30]

The worst setup path takes the core port's 400 ps input budget from the
top's register mean, then six HB1 hold cells (215 ps) that the routed repair
put on the input, and meets a setup of 185.5 ps at the slice's pin in the
slice's view of a516f7a. Since the wake change, the core inputs reach both
the wake registers ahead of the root gate and the gated registers behind
it, and the cause of the hold repair on these inputs was not traced in
this pass. The centre column's queue paths miss by about 40 ps. The slices'
minimum period now passes, so the view of the clock pin buffer is read as
intended.

The placed cells of this top, from ``make cell-classes-ring_stop``, are
26,123 logic, 595 clock tree, 18,638 repair and 8,540 hold buffers, 53,896
in all, and the stop holds 198,992 placed cells with four slices of 36,274.
The best top of the pass remains the trunk layout of 42649fa, with the RTL
and slice of 7a0f47d (Top Clock Trunk run record, section 7): setup -4.9 ps
and hold -0.9 ps on one endpoint each.

3 CI
====

A clean-clone rehearsal of ``.ci/run`` at f8c7751 passed all 14 steps
(``ci: 14 passed, 0 failed``) in about 20 minutes, with the top's routing and
the slice's audits running beside it. The top's mutant check caught 29 of 30
and 20 of 20 in control logic, and coverage was 100% of lines and 99.74% of
branches.

4 Slice again on a new machine
==============================

The build folder was lost with the machine it was on, so the slice was
built again from the committed files at 10d308f on a newly laid machine:
``make views layout-port_slice THREADS=8`` (synthesis to GDS in 3 minutes)
and ``make abstract-port_slice``. The flow's final report gave setup
+7.2 ps and hold +11.5 ps, with no router marker and 36,270 placed cells
(36,274 at a516f7a). The whole sign-off run was then made with
``signoff run signoff/port_slice.toml -j 4``, beside the top's layout runs
and a CI rehearsal, and passed in 128 minutes:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 1388 s
   PASS  drc          3 of 3 items passed, 3129 s
   PASS  mutants      2 of 2 items passed, 3589 s
   PASS  sdc          29 of 29 items passed, 7674 s
   PASS  record       24 of 24 items passed, 0 s
   figures: ... synth_cells=28556 die_area_um2=14883 cell_area_um2=5802.2
   wire_length_um=3.971e+05 power_mw=10.612 period_ns=1 setup_slack_ns=0.017712
   hold_slack_ns=0.010833 timed_endpoints=45045 exceptions=6
   SIGNOFF PASS port_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures equal those of the run at 4960795 (setup +17.7 ps at SS, hold
+10.8 ps at FF, 10.61 mW at TT), and the record check found them within
2% of ``runs/signoff.csv``. The mutant check, with the bench of 00a8d6b,
caught 100% of both draws. The scan shift simulation of this slice's final
netlist (``make scan-shift-port_slice``) shifted all 10 chains (806 and
807 flip-flops) and saw the SRAMs' chip and write enables low throughout.

A clean-clone rehearsal of ``.ci/run`` at 10d308f on the new machine
passed all 14 steps (``ci: 14 passed, 0 failed``).
