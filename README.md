# Scarba-RDR ring stop data router

Scarba-RDR is the ring stop of one four-core stop of a 48-core server
processor. It extracts the beats that the data ring brings for its four cores,
inserts their outgoing beats into free ring slots, and holds data supplied by
another cache in a speculative receive buffer until the combined response for
its tag is clean. It is built in ASAP7 at 1.0 GHz as two levels: the partition
`port_slice`, placed four times (R0, MY, MX, R180), and the top `ring_stop`,
with 24 SRAM macros in all.

![Routed ring stop](doc/ring_stop_route.png)

The picture shows the routed top of release 1.0 (commit 4274092, no router
marker), on M7 and below: the four slices at the corners, the spine between
them, and the centre column with the injection-queue macros. It was drawn
with `make readme-picture` from that layout's DEF and reduced to 48
colours.

## Release 1.0

Release 1.0 is commit **4274092**. Its figures come from one `make signoff`
from a clean checkout at that commit (the release run: both levels built to
GDS, the sign-off command's whole run on each, and the project's
measurements), and from `make handoff`, `make clock-latency` and `make
cell-classes-LEVEL` on that run's build (runs/clock_balance.rst, section 4).

Both levels are **signed off**: in the release run the sign-off command's
whole run of each level ended **SIGNOFF PASS**.

- The top is **SIGNOFF PASS** in the release run: 30 checks passed in 73
  minutes, among them DRC, LVS, routing, the clock check (largest register
  clock slew 26.3 ps at TT, port skew 16.8 ps), the constraint audits, IR
  (0.85% at the sign-off load) and power (78.1 mW at TT); setup +3.9 ps
  at SS, hold +1.1 ps at FF, in every mode.
- The slice is **SIGNOFF PASS** in the release run: 29 checks passed in 74
  minutes, setup +17.7 ps at SS, hold +10.8 ps at FF, 10.61 mW at TT,
  14,883.5 um2, every mutant caught; its layout is that of 10d308f, byte
  for byte.
- The top's layout no longer holds its placement regions past global
  placement (50c8538): the legalizer and the tree builder had kept every
  other cell out of them, so the queue heads' clock leaf buffers stood up
  to 22 um from their sinks and one entry missed the clock slew limit.
  With the regions dropped the leaves stand beside their sinks, the top
  needs 48,717 placed cells instead of 52,469, and setup and hold are met
  (`runs/clock_balance.rst`, run J1, whose layout the release run rebuilt
  byte for byte).
- The project's measurements on the release layout: scan shift through
  every chain of both levels, the four-state run, the March test, the
  power ratios, the drop maps and the SLVT and gating shares pass; flat
  timing of both netlists misses setup by 7.4 ps at SS inside the slices,
  from their core egress inputs (`signoff/pending`). The release run's own
  measurement steps gave the figures of the table below, the same as the
  same targets had given on the build of run J1, whose DEF and netlists
  equal the release run's byte for byte. `make signoff` ended `signoff:
  14 passed, 1 failed`, the failed step being flat timing.
- A clean-clone rehearsal of `.ci/run` at 4274092 passed (`ci: 14 passed,
  0 failed`).

Every miss stands in `signoff/pending` with its figure and cause.

The RTL has not changed since the closure batch (run record
`runs/closure_rtl.rst`). An RTL change needs a reason from a report, a
review or a failing test, written in its commit.

## Targets and results

The table gives each target of the specification against the measured
result, with the commit and run that produced it. "Release run" is the run
of section Release 1.0 at 4274092. Run records are in `runs/`.

| Target | Limit | Result | Commit, run |
|---|---|---|---|
| Ring throughput, clockwise | at least 31.9 GB/s | 31.98 GB/s | 4274092, release run, bench `workload` |
| Ring throughput, counter-clockwise | at least 31.9 GB/s | 32.00 GB/s | 4274092, release run, bench `workload` |
| Port throughput, 96-cycle responses | at least 0.96 x entries / 96 | 0.3200 lines a cycle at 32 entries (ratio 0.960) | 4274092, release run, bench `port_peak` |
| One core's egress | one beat a cycle | 1.0 for two ports sending in opposite directions, and for a lone port with the other queue full | 4274092, release run, bench `one_port` (goal `bench_port_egress_beats_per_cycle`) |
| Response to first beat | at most 7 cycles | 6 cycles | 4274092, release run, every bench run |
| Ring transit | at most 4 cycles | 3 cycles | 4274092, release run, every bench run |
| No SRAM enable while idle, none in scan shift | none | none in the bench's `idle` run; none in scan shift on the final netlists of both levels (4 slice and 24 stop SRAMs, every chip and write enable low through every shift) | 4274092, release run, bench and `make gatesim` steps |
| Setup and hold, slice | slack at least 0, every mode | met in all 54 items: setup +17.7 ps at SS, hold +10.8 ps at FF | 4274092, release run, slice's whole run (SIGNOFF PASS) |
| Setup and hold, top | slack at least 0, every mode | met in all 54 items: setup +3.9 ps at SS, hold +1.1 ps at FF and +18.7 ps at TT; shift setup passes | 4274092, release run, top's whole run |
| Flat timing across both levels | slack at least 0 | fails: func and mbist setup -7.4 ps at SS (TNS -30.6 ps, `core3_egress_tag[11]` into slice 3's egress count); hold +29.3 ps at SS, +10.8 ps at FF in func and mbist, +3.4 ps in shift; shift setup passes | 4274092 release layout, `make flat-timing` |
| SLVT share | at most 25% of cells | 0% in the slice, the top and the whole stop | 4274092 release layout, `make vt-gating` |
| Flip-flops behind clock gates | at least 90% | 99.90% of the slice's, 97.38% of the top's own, 99.30% of the whole stop's | as above |
| Idle standard-cell power | at most 15% of full load | 3.2% at TT (5.1% at SS) | 4274092 release layout, `make workloads power-ratio` |
| One port at full load | at most 40% of full load | 29.2% of standard-cell power, 30.8% of total at TT; full load 93.8 mW (76.5 mW standard cells, 17.2 mW SRAMs, the SRAMs estimated) | as above |
| Static IR drop at 1.25 x full load | at most 3% per rail (2.25% top, 0.75% slice) | summed at the worst slice position 1.82% on VDD (slice 0) and 1.57% on VSS (slice 1); worst in the top 1.18% and 1.06%, in a slice 0.64% and 0.51% | 4274092 release layout, `make ir-maps` |
| Static drop at the sign-off load | slice 0.6%, top 1.8% | slice 0.46%; top 0.85% | 4274092, release run, whole runs |
| Scan chains | every chain shifts, at most 1,000 flip-flops | all 10 slice chains (806 and 807) and all 48 top chains (882 and 883) shift | 4274092 release layout, `make gatesim` steps |
| March test on the final netlist | passes | all 24 SRAMs pass, `mbist_done` 647 cycles after start | as above |
| Cells | about 24,000 a slice, 17,000 top (the plan now follows synthesis: 28,200 and 25,700) | 28,556 a slice and 25,717 for the top after synthesis; 36,274 placed in the slice (2,112 hold buffers) and 48,729 in the top (26,046 logic, 613 clock tree, 16,471 repair, 5,599 hold buffers), 193,825 in the stop | 4274092 release build, `make cell-classes-LEVEL` |
| Outline | slice at most 14,884 um2, top at most 125,595 um2 | slice 270.216 x 55.080 um (14,883.5 um2, frozen), top 802.008 x 156.600 um (125,594.5 um2) | 4274092, release run, goals |

The checks that CI runs at every landing passed in a clean-clone rehearsal
of `.ci/run` at 4274092 (`ci: 14 passed, 0 failed`). The top's whole
sign-off run in the release run passed the same function checks: lock,
design, bench, coverage, mutants, equivalence and the RTL proof.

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

- Flat timing misses setup by 7.4 ps at SS inside the slices, from their
  core egress inputs, where sign-off through the slices' views meets setup:
  flat timing refers the inputs to the mean of both levels' registers,
  14.5 ps later than the top's own mean at SS.
- The slices' clock still moves against the top's registers by 19 to 31 ps
  from SS to FF (`make clock-latency`): the taps' matching buffers are
  cells, and most of the slices' path is the trunk's wire. At the core
  egress inputs the window between setup at SS and hold at FF is about
  5 ps wide, and the release layout sits inside it by 3.9 and 1.1 ps. A
  detour of trunk wire for the column's taps (run J2) moved the balance
  without widening the window.
- The routed matching's difference table (`CLOCK_TAP_BIAS`,
  `CLOCK_SLICE_LATE`) was measured on an earlier layout; the router's
  extraction and sign-off's agree on the wires' totals and differ on the
  trunk's delay, and that difference is not explained.
- A lost message (a ring reset at one stop alone, which the specification
  now forbids, or a fabric fault) stops a slice's grants after `rst_n` until
  power-up, since the drain window waits for every held entry (RV-37).
- The top's equivalence and RTL proof hold the slices' `scan_in` pins at 0,
  because the top's stitch drives them from top flip-flops where the RTL
  ties them to ports. A wrong stitch there is caught by the scan shift
  simulation, not by the proof.
- `signoff run --release` was not run on the release.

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
