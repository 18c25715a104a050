# Scarba-RDR ring stop data router

Scarba-RDR is the ring stop of one four-core stop of a 48-core server
processor. It extracts the beats that the data ring brings for its four cores,
inserts their outgoing beats into free ring slots, and holds data supplied by
another cache in a speculative receive buffer until the combined response for
its tag is clean. It is built in ASAP7 at 1.0 GHz as two levels: the partition
`port_slice`, placed four times (R0, MY, MX, R180), and the top `ring_stop`,
with 24 SRAM macros in all.

![Placed ring stop](doc/ring_stop_place.png)

The picture shows the top after global placement (commit 56d9394): the
four slices at the corners, the spine between them, and the centre column with
the injection-queue macros.

## Status

The design is **not signed off**. Both levels are synthesized at full size and
placed on the designed floorplan, with placed slow-corner timing inside the
period. Clock trees, routing, GDS and the sign-off runs of the first full pass
are not done yet, so every sign-off target below that needs a routed layout is
open. The RTL is not frozen. The figures below come from commit 5a4277f (bench
and CI checks) and commit 56d9394 (synthesis and placement).

## Targets and results

The table gives each target of the specification against the measured result,
with the commit and run that produced it. Run records are in `runs/`.

| Target | Limit | Result | Commit, run |
|---|---|---|---|
| Ring throughput, clockwise | at least 31.9 GB/s | 31.97 GB/s | 5a4277f, bench `workload` |
| Ring throughput, counter-clockwise | at least 31.9 GB/s | 32.00 GB/s | 5a4277f, bench `workload` |
| Port throughput, 96-cycle responses | at least 0.96 x entries / 96 | 0.3200 lines a cycle at 32 entries (ratio 0.960) | 5a4277f, bench `port_peak` |
| Response to first beat | at most 7 cycles | 6 cycles | 5a4277f, every bench run |
| Ring transit | at most 4 cycles | 3 cycles | 5a4277f, every bench run |
| One core's egress | one beat a cycle | 1.000 beats a cycle for a lone port, about 0.67 each for two ports sending in opposite directions | 4c4fe5d, a directed test that is not in the repository; the bench does not measure it yet |
| No SRAM enable while idle | none | none seen | 5a4277f, bench `idle` |
| SRAM enables equal accesses under load | equal | equal over each run | 5a4277f, bench `workload` |
| Setup, slow corner, placed slice | slack at least 0 (placement goal: -50 ps) | +29.1 ps, TNS 0, ideal clocks | 56d9394, `make place-port_slice` |
| Setup, slow corner, placed top | slack at least 0 (placement goal: -50 ps) | +60.9 ps, TNS 0, ideal clocks | 56d9394, `make place-ring_stop` |
| Setup and hold, SS and FF, routed, OCV | slack at least 0 | not measured (no routed layout yet) | |
| SLVT share | at most 25% of cells | not measured | |
| Idle standard-cell power | at most 15% of full load | not measured | |
| One port at full load | at most 40% of full load | not measured | |
| Flops behind clock gates | at least 90% | not measured by a project script yet; synthesis counted every slice flip-flop behind the root gate and 97.5% of the top's own behind group gates | b081a65 and 2cb2a96, synthesis |
| Static IR drop at 1.25 x full load | at most 3% per rail (2.25% top, 0.75% slice) | not measured | |
| Cells | about 24,000 a slice, 17,000 top, 113,000 placed | 28,187 a slice and 25,729 for the top's own logic after synthesis; 32,132 a slice and 58,231 top cells placed, 186,759 in the stop | 56d9394, synthesis and placement |
| Outline | strip about 5:1, slice at 52% start utilization | top 754.056 x 156.600 um (4.82:1), slice 270.648 x 55.080 um at 52.0% | 56d9394, floorplan check |
| Top congestion estimate at placement | no overflow before routing | 899 overflows | 714309b, `make congestion-ring_stop` |

The checks that CI runs at every landing gave the results below.

| Check | Result | Commit, run |
|---|---|---|
| Lock, design and bench (`signoff --only lock,design,bench`) | pass, twelve runs | 5a4277f, clean-clone CI run |
| Mutants | 28 of 30 caught, 20 of 20 in control logic (bars 85% and 70%); the two survivors change no output | 5a4277f, clean-clone CI run |
| Placed slice netlist against its RTL | proved equal, with the glitch rule off | 5a4277f, clean-clone CI run |
| Early sign-off of both levels (constraints, exceptions, taps) | pass | 5a4277f, clean-clone CI run |
| Floorplan and scan targets of the placed slice | pass, and fails on both damaged copies | 5a4277f, clean-clone CI run |

`TRACKER_ENTRIES` is 32, the value in the accepted range of 32 to 64 that
comes nearest the estimate of 24,000 cells a slice (28,621 cells at 32, 30,204
at 48, 31,225 at 64 in the first synthesis). The count barely moves with the
entries, because the receive staging and the ingress correction dominate.

## Open items

- No clock tree, routing, GDS or sign-off run yet. The top's congestion
  estimate after placement still shows 899 overflows, most where the spine
  meets the channels beside the centre column.
- The stop is larger than planned: the slice's own logic is about 28,000 cells
  and the top's about 26,000, and the long buses add about 33,000 buffers at
  placement.
- Two cores sending in opposite directions at the same time get about two
  beats in three cycles each, and a lone core gets two beats in three cycles
  when the other direction's queue is full.
- The bound on a stale beat's age leaves out the reservation wait, and
  ``ring_rst_n`` alone clears the tag generation (review findings RV-21 and
  RV-22). Both are open with their fixes planned.
- The port throughput goal is met at the specification's limit (0.96 of
  entries / 96) with no margin; the plain proportion of the requirements,
  entries / 96, is not met (RV-32).
- The false path to ``scan_out`` in the functional and memory-test modes rests
  on the scan protocol, with a written reason and no proof.
- Two mutants survive: one changes a bit that the stop-range test never
  reads, and one only adds clock edges to a header row that rewrite its
  value. The run record gives the reasoning; neither has a proof.

## Using the repository

The project needs the installed tools of its machine: OpenROAD-flow-scripts
in `$FLOW_HOME`, the ASAP7 platform, Verilator, Icarus Verilog, rumur for the
protocol models, and the sign-off command `signoff`. Synthesis, the router,
the simulator and the equivalence checker are the team's tools; `tools/`
binds them and says which tool runs each step.

| Command | What it does |
|---|---|
| `make ci` | the landing checks: SRAM views and models and their tests, lock, design, bench, mutants and the bench's own fault test, the slice through global placement with its placement gate test and its equivalence with the RTL, early constraint checks of both levels, the floorplan check |
| `make model` | the protocol models (outside CI, about 12 minutes) |
| `make place-port_slice abstract-port_slice place-ring_stop` | both levels through global placement |
| `make picture-ring_stop` | the layout picture |

The test command is `make ci`. It ends with a line `ci: N passed, N failed`.

## Documents

The specification is in `doc/`: the interface (`doc/interface.rst`), the
plan with its floorplan and clocking (`doc/plan.rst`), the design review
table (`doc/design_review.rst`), the protocol models (`doc/models.rst`) and
the constraints (`doc/constraints.rst`).
