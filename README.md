# Scarba-RDR ring stop data router

Scarba-RDR is the ring stop of one four-core stop of a 48-core server
processor. It extracts the beats that the data ring brings for its four cores,
inserts their outgoing beats into free ring slots, and holds data supplied by
another cache in a speculative receive buffer until the combined response for
its tag is clean. It is built in ASAP7 at 1.0 GHz as two levels: the partition
`port_slice`, placed four times (R0, MY, MX, R180), and the top `ring_stop`,
with 24 SRAM macros in all.

![Routed ring stop](doc/ring_stop_route.png)

The picture shows the routed top of commit 42649fa, the clock trunk's layout
with the RTL and slice of 7a0f47d, on M7 and below: the four slices at the
corners, the spine between them, and the centre column with the
injection-queue macros. It was drawn with `make picture-ring_stop` from that
layout's DEF and reduced to 48 colours.

## Status

The design is **not signed off**, and release 1.0 has not been cut. The
slice is signed off; the top is not. Figures below name their commit and
run; run records are in `runs/`.

- The slice is **SIGNOFF PASS**: its whole sign-off run at 4960795 (layout
  of a516f7a, unchanged since) passed all 28 checks in 125 minutes, with
  setup +17.7 ps at SS, hold +10.8 ps at FF, 10.61 mW at TT and
  14,883.5 um2 (`runs/closure_signoff.rst`, `runs/signoff.csv`). Its two
  surviving mutants have since been given bench tests (8f60713, 00a8d6b),
  and the mutant check alone then caught 30 of 30.
- The top has no whole run in this pass. Its closure layout of bab328f
  missed setup by 63.6 ps and hold by 12.7 ps. The cause was its clock: the
  taps had been matched on a global-route estimate that read the trunk to
  the slices 45 to 50 ps short, so the slices' registers were clocked 63 to
  83 ps after the top's at every corner (`make clock-latency`, run record
  `runs/clock_corners.rst`). The taps are now matched again on the routed,
  extracted trunk, the end taps are fed through repeaters, and the trunk
  has no routing rule of its own (22e7c6d to ded5a39).
- Detailed routing of the top now leaves markers at the east slices'
  inner ends (70 in run F, against two on bab328f), where the routed
  repair's rounds are undone; the repair then goes on in plain rounds.
  Run F is the committed flow (ded5a39): its routed matching put the taps
  within 12 ps of the slices' register mean, and its routed repair started
  from setup -45.4 ps at the `scan_out` ports and hold -18.4 ps at the
  slices' core egress inputs, on the flow's extraction. It kept two
  of its first eleven repair rounds (hold -6.6 ps, setup -35.3 ps), was
  still repairing when this pass ended, and was not judged by sign-off.

Every miss stands in `signoff/pending` with its figure and cause.

The RTL has not changed since the closure batch (run record
`runs/closure_rtl.rst`). An RTL change needs a reason from a report, a
review or a failing test, written in its commit.

## Targets and results

The table gives each target of the specification against the measured result,
with the commit and run that produced it. Run records are in `runs/`.

| Target | Limit | Result | Commit, run |
|---|---|---|---|
| Ring throughput, clockwise | at least 31.9 GB/s | 31.98 GB/s | 022d2be, CI rehearsal, bench `workload` |
| Ring throughput, counter-clockwise | at least 31.9 GB/s | 32.00 GB/s | 022d2be, CI rehearsal, bench `workload` |
| Port throughput, 96-cycle responses | at least 0.96 x entries / 96 | 0.3200 lines a cycle at 32 entries (ratio 0.960) | f8c7751, CI rehearsal, bench `port_peak` |
| One core's egress | one beat a cycle | 1.0 for two ports sending in opposite directions, and for a lone port with the other queue full | 022d2be, CI rehearsal, bench `one_port` (goal `bench_port_egress_beats_per_cycle`) |
| Response to first beat | at most 7 cycles | 6 cycles | f8c7751, every bench run |
| Ring transit | at most 4 cycles | 3 cycles | f8c7751, every bench run |
| No SRAM enable while idle, none in scan shift | none | none in the bench's `idle` run; none in scan shift on the RTL with random inputs | f8c7751, bench; the netlist check of scan shift waits for the final netlists |
| Setup and hold, slice | slack at least 0, every mode | met in all 54 items: setup +17.7 ps at SS, hold +10.8 ps at FF | a516f7a layout, slice whole runs at 5c7a8f6 and 4960795 (SIGNOFF PASS) |
| Setup and hold, top | slack at least 0, every mode | closure top: setup -63.6 ps at SS (320 endpoints, core egress inputs into the slices), hold -12.7 ps at FF (273 ring inputs), `scan_out` output -11.5 ps; best of the pass, trunk layout: setup -4.9 ps and hold -0.9 ps on one endpoint each; the slice clock pins' minimum period now passes | bab328f layout (`--only`, build/signoff/ring_stop); 42649fa layout (RTL and slice of 7a0f47d, `--only slack,clocks`) |
| Flat timing across both levels | slack at least 0 | fails: func and mbist setup -36.5 ps at SS, hold -28.2 ps at SS and -26.6 ps at FF; shift setup +3,102 ps, hold +27.0 ps at SS and -2.6 ps at FF (one chain head) | a189eeb top and 7a0f47d slice, `make flat-timing` (Measurements run record) |
| SLVT share | at most 25% of cells | 0% in the slice, the top and the whole stop | a189eeb and 7a0f47d, `make vt-gating` |
| Flip-flops behind clock gates | at least 90% | 99.98% of the slice's, 97.39% of the top's own, 99.36% of the whole stop's | as above |
| Idle standard-cell power | at most 15% of full load | 3.4% at TT (5.3% at SS) | a189eeb and 7a0f47d, `make workloads power-ratio` |
| One port at full load | at most 40% of full load | 30.2% of standard-cell power, 31.5% of total at TT; full load 100.1 mW (82.8 mW standard cells, 17.3 mW SRAMs) | as above |
| Static IR drop at 1.25 x full load | at most 3% per rail (2.25% top, 0.75% slice) | summed worst 1.71% on VDD and 2.06% on VSS; top 1.31% and 1.65%, slice about 0.41% | as above, `make ir-maps` |
| Static drop at the sign-off load | slice 0.6%, top 1.8% | slice passes (a516f7a); top VDD 0.91% (6.4 mV), VSS 0.77% (5.4 mV) | slice whole run; bab328f top, `--only` |
| Scan chains | every chain shifts, at most 1,000 flip-flops | all 10 slice chains (807 and 808) and all 48 top chains (883 and 884) shift | 7a0f47d and a189eeb netlists, `make gatesim` |
| March test on the final netlist | passes | all 24 SRAMs pass, `mbist_done` 647 cycles after start | as above |
| Cells | about 24,000 a slice, 17,000 top (the plan now follows synthesis: 28,200 and 25,700) | 28,556 a slice and 25,788 for the top after synthesis; 36,274 placed in the slice (2,112 hold buffers, against 8,267 in the first pass) and 53,896 in the top (8,540 hold buffers, against 13,753), 198,992 in the stop | a516f7a slice and bab328f top, `make cell-classes-LEVEL`; d7003e7 synthesis |
| Outline | slice at most 14,884 um2, top at most 125,595 um2 | slice 270.216 x 55.080 um (14,883.5 um2, frozen), top 802.008 x 156.600 um (125,594.5 um2) | slice whole run goal; floorplan |

The checks that CI runs at every landing passed in a clean-clone rehearsal
of `.ci/run` at 022d2be (`ci: 14 passed, 0 failed`, about 20 minutes on a
machine shared with a top layout run); the later commits change the top's
flow, tools bounds and documents, which CI does not run.

| Check | Result |
|---|---|
| Lock, design and bench | pass, twelve runs, egress goal met |
| Coverage | 100% of lines, 99.74% of branches at the top |
| Mutants of the top's draw | 29 of 30 caught, 20 of 20 in control logic; the survivor only adds clock edges to a header row and is caught by the bench's gate count under the simulator |
| Bench fault tests | every planted fault fails the bench, a gate held open and a short `mbist_mode` hold among them |
| Placed slice netlist against its RTL | proved equal |
| Early sign-off of both levels | pass |
| Floorplan and scan targets of the placed slice | pass, and fails on each damaged copy, a wider outline among them |

`TRACKER_ENTRIES` is 32, the value in the accepted range of 32 to 64 that
comes nearest the estimate of 24,000 cells a slice. The count barely moves
with the entries, because the receive staging and the ingress correction
dominate.

## Open items

- The top is not signed off and has no whole run or record of this pass.
  Its detailed routing leaves markers at the east slices' inner ends (70 in
  run F), where 64 spine-edge pins of each slice lie in the 16 um beside
  the corner; a rule of twice the spacing on the trunk, M6 blocked over
  the slices or their corners, and half the global-route capacity along
  the inner ends did not clear them (`runs/clock_corners.rst`). The remedy
  left is in the slice's pin plan, which means a new slice layout and run.
- The routed repair's 12 ps hold margin is still a blanket margin.
- DRC of the top has not been judged with the new slice pins.
- Flat timing misses on the a189eeb top (setup -36.5 ps, hold -28.2 ps at SS
  and -26.6 ps at FF in func and mbist, hold -2.6 ps at FF in shift). It has
  not been run on the later layouts.
- The measurements (flat timing, workloads and power, drop maps, gate-level
  simulations) ran on the a189eeb top and 7a0f47d slice, not on the closure
  layouts, so the scan-shift check of the SRAM enables has not yet run on a
  netlist of the closure RTL.
- A lost message (a ring reset at one stop alone, which the specification
  now forbids, or a fabric fault) stops a slice's grants after `rst_n` until
  power-up, since the drain window waits for every held entry (RV-37).
- The top's equivalence and RTL proof hold the slices' `scan_in` pins at 0,
  because the top's stitch drives them from top flip-flops where the RTL
  ties them to ports. A wrong stitch there is caught by the scan shift
  simulation, not by the proof.
- Release 1.0 is not cut: `make handoff` builds every view (4 minutes on the
  a189eeb top), but the top is not signed off.

## Using the repository

The project needs the installed tools of its machine: OpenROAD-flow-scripts
in `$FLOW_HOME`, the ASAP7 platform, OpenROAD, OpenSTA, Verilator, KLayout,
rumur for the protocol models, and the sign-off command `signoff`, which is
the project's sign-off. Synthesis, the router, the simulator and the
equivalence checker are the team's tools; `tools/` binds them and says which
tool runs each step.

| Command | What it does |
|---|---|
| `make ci` | the landing checks: SRAM views and models and their tests, lock, design, bench, coverage, mutants and the bench's own fault tests, the slice through global placement with its placement gate test and its equivalence with the RTL, early constraint checks of both levels, the floorplan check |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on each, and the project's measurements below; it counts the steps that fail |
| `make layout-port_slice abstract-port_slice layout-ring_stop` | both levels to GDS, with the slice's LEF and timing views between them |
| `make gatesim` | scan shift through every chain of both final netlists, the four-state reset run and the memory test on the final netlists (`make test-gatesim` runs their tests) |
| `make flat-timing`, `make power-ratio`, `make vt-gating`, `make ir-maps` | flat timing across both levels, the idle and one-port power ratios, the SLVT and gating shares, and the drop maps at 1.25 times load (each has a `test-` target) |
| `make workloads` | the activity of the idle, one-port and full-load bench runs on the final netlists, which `make power-ratio` and `make ir-maps` read |
| `make handoff` | the hand-off views of both levels into `build/handoff`, with a manifest of source database, commit and step |
| `make model` | the protocol models (outside CI, about 12 minutes) |
| `make picture-ring_stop` | the layout picture |

The test command is `make ci`. It ends with a line `ci: N passed, N failed`.
`make signoff` ends with `signoff: N passed, N failed`. A whole sign-off run
of the top needs most of the machine's 47 GB when DRC runs beside the
routing check; run the top's checks at fewer cores, or in parts with
`--only`, when other work shares the machine.

## Documents

The specification is in `doc/`: the interface (`doc/interface.rst`), the
plan with its floorplan and clocking (`doc/plan.rst`), the design review
table (`doc/design_review.rst`), the protocol models (`doc/models.rst`) and
the constraints (`doc/constraints.rst`). The integration notes for the chip
team are in `doc/integration.rst`.
