# Scarba-RDR ring stop data router

Scarba-RDR is the ring stop of one four-core stop of a 48-core server
processor. It extracts the beats that the data ring brings for its four cores,
inserts their outgoing beats into free ring slots, and holds data supplied by
another cache in a speculative receive buffer until the combined response for
its tag is clean. It is built in ASAP7 at 1.0 GHz as two levels: the partition
`port_slice`, placed four times (R0, MY, MX, R180), and the top `ring_stop`,
with 24 SRAM macros in all.

![Routed ring stop](doc/ring_stop_route.png)

The picture shows the routed top of commit a189eeb on M7 and below: the four
slices at the corners, the spine between them, and the centre column with the
injection-queue macros.

## Status

The design is **not signed off**. Both levels go from a clean checkout to GDS
(`make signoff`), and the sign-off command has run on each in the second
pass (run record `runs/second_pass.rst`).

- The slice (layout of 7a0f47d) passes 23 checks of its whole run, timing
  in every mode and corner, its supply drop (0.29% against 0.6%), DRC, LVS,
  equivalence, the RTL proof, gate-level simulation and mutants among them.
  The run ends SIGNOFF FAIL because its four constraint audits (sdc,
  exceptions, clocks, constrained) ran past their one-hour time-out on a
  machine shared with the top's runs. Run again on their own with three
  times the time-out, the function and shift audits finished in 76 minutes,
  and the memory-test audit was still running when this README was
  written, so the four checks are not judged.
- The top (layout of a189eeb) fails. Its whole run was stopped by the
  kernel's out-of-memory killer during the routing check, with DRC and the
  constraint audits running beside it, after 21 of its checks had finished;
  the remaining checks then ran as separate runs (`--only`). It meets setup
  and hold everywhere except three groups of paths: setup misses by 38.2 ps
  at SS from the core ports into the slices' root gate enables, the slices'
  timing view states a minimum period of 1,023.8 ps, and hold misses by
  5.1 ps at FF on four ring inputs. It passes structure, LVS, equivalence,
  the RTL proof, gate-level simulation, mutants, power (82.8 mW at TT), its
  supply drop (VDD 0.93%, VSS 1.13% against 1.8%) and its goals; it fails
  DRC (two M6 spacing markers), routing (22 markers) and the levels check,
  since the slice's whole run says FAIL. Its four constraint audits, run on
  their own, pass (sdc, constrained, clocks and exceptions), with a clock
  latency of 586 ps at SS, 73.0 ps of skew and 38.1 ps of skew at the port
  registers against 50 ps.

Every miss stands in `signoff/pending` with its figure and cause.

The RTL is frozen at commit 47f6522 (plan, section 1.4) and has not changed
since. An RTL change needs a reason from a report, a review or a failing
test, written in its commit.

## Targets and results

The table gives each target of the specification against the measured result,
with the commit and run that produced it. Run records are in `runs/`.

| Target | Limit | Result | Commit, run |
|---|---|---|---|
| Ring throughput, clockwise | at least 31.9 GB/s | 31.97 GB/s | 5b4bc26, CI rehearsal, bench `workload` |
| Ring throughput, counter-clockwise | at least 31.9 GB/s | 32.00 GB/s | 5b4bc26, CI rehearsal, bench `workload` |
| Port throughput, 96-cycle responses | at least 0.96 x entries / 96 | 0.3200 lines a cycle at 32 entries (ratio 0.960) | 5b4bc26, CI rehearsal, bench `port_peak` |
| Response to first beat | at most 7 cycles | 6 cycles | 5b4bc26, every bench run |
| Ring transit | at most 4 cycles | 3 cycles | 5b4bc26, every bench run |
| One core's egress | one beat a cycle | 1.000 beats a cycle for a lone port, about 0.67 each for two ports sending in opposite directions | 4c4fe5d, a directed test that is not in the repository; the bench does not measure it yet |
| No SRAM enable while idle | none | none seen, on the RTL and on both final netlists | bench `idle`; gatesim of both levels' sign-off runs |
| SRAM enables equal accesses under load | equal | equal over each run, RTL and netlists | as above |
| Setup at SS with OCV, hold at SS and FF, slice | slack at least 0, every mode | met in all 54 items: setup +25.4 ps at SS, hold +8.9 ps at FF | 7a0f47d layout, slice sign-off |
| Setup and hold, top | slack at least 0, every mode | setup -38.2 ps at SS (26 endpoints, into the slices' root gate enables), hold -5.1 ps at FF (4 ring inputs), minimum period -23.8 ps on the slices' view; 47 of 54 items met | a189eeb layout, top sign-off |
| Flat timing across both levels | slack at least 0 | fails: in func and mbist setup -36.5 ps at SS (R3 to a ring output port) and hold -28.2 ps at SS and -26.6 ps at FF (ring and response inputs); in the flat netlist the top's constraints take the mean clock arrival over the registers of both levels; clock skew 160.2 ps and insertion 431 to 672 ps at SS, 112.3 ps of skew at the slice-boundary port registers; shift not timed flat | a189eeb top and 7a0f47d slice, sign-off netlists and extraction, `make flat-timing` |
| SLVT share | at most 25% of cells | 0% in the slice, the top and the whole stop | 7a0f47d slice and a189eeb top, `make vt-gating` |
| Flip-flops behind clock gates | at least 90% | 99.98% of the slice's, 97.39% of the top's own, 99.36% of the whole stop's | as above |
| Idle standard-cell power | at most 15% of full load | 3.4% (2.85 of 85.03 mW at TT) | as above, `make power-ratio` with the flow's extraction of both levels; SRAM views typical only |
| One port at full load | at most 40% of full load | 30.1% of standard-cell power, 31.4% of total (32.10 of 102.38 mW) | as above |
| Static IR drop at 1.25 x full load | at most 3% per rail (2.25% top, 0.75% slice) | slice 0.29% (2.03 mV on VSS, 2.02 mV on VDD, limit 0.6%); top 1.13% on VSS and 0.93% on VDD (limit 1.8%), with the bumps as sources; the project's summed maps at 1.25 times load do not run on these layouts (section Open items) | 7a0f47d slice sign-off; a189eeb top, `--only power,ir` |
| Scan chains | every chain shifts, at most 1,000 flip-flops | all 10 slice chains (807 and 808 flip-flops) and all 48 top chains (883 and 884, through the slices) shift | 7a0f47d and a189eeb netlists, `make gatesim` |
| No control output unknown after reset | none | none in 1,327 cycles from an unknown state | as above, `make four-state` |
| March test on the final netlist | passes | all 24 SRAMs pass, `mbist_done` 647 cycles after start | as above, `make bist-netlist` |
| Cells | about 24,000 a slice, 17,000 top, 113,000 placed | 28,170 a slice and 25,712 for the top's own logic after synthesis; 42,059 a slice and 57,024 top cells routed, 225,260 in the stop (taps and fill left out) | 7a0f47d and a189eeb |
| Outline | strip about 5:1, slice at 52% start utilization | top 802.008 x 156.600 um (5.12:1, 0.1256 mm2), slice 270.216 x 55.080 um (0.01488 mm2) at 52% start utilization | 7a0f47d, floorplan |

The checks that CI runs at every landing gave the results below in a
clean-clone rehearsal of `.ci/run` at 5b4bc26, which took 17 minutes 42
seconds on a machine shared with the sign-off runs.

| Check | Result |
|---|---|
| Lock, design and bench (`signoff --only lock,design,bench`) | pass, twelve runs |
| Coverage | 100% of lines, 99.7% of branches at the top (only the `CFG_ERRORS` saturation is not reached), two exclusions with reasons; 100% and 100% in the slice's sign-off |
| Mutants | 27 of 30 caught, 20 of 20 in control logic (bars 85% and 70%); three survive |
| Bench fault tests | the bench fails on every planted port fault and on an extra SRAM access after reset |
| Placed slice netlist against its RTL | proved equal, with the glitch rule off |
| Early sign-off of both levels (constraints, exceptions, taps) | pass |
| Floorplan and scan targets of the placed slice | pass, and fails on both damaged copies |

The mutants now run beside the other CI steps, which took CI from 30 to
under 18 minutes.

`TRACKER_ENTRIES` is 32, the value in the accepted range of 32 to 64 that
comes nearest the estimate of 24,000 cells a slice (28,621 cells at 32, 30,204
at 48, 31,225 at 64 in the first synthesis). The count barely moves with the
entries, because the receive staging and the ingress correction dominate.

## Open items

- Top setup into the slices' root gate enables (-38.2 ps at SS). The root
  gate sees the clock at the slice's clock pin, about 300 ps ahead of the
  slice's registers, and once routed the top's registers sit later than
  the slices' registers that the tree balanced on estimated wires, so the
  core ports' input delay, which counts from the top's mean register
  arrival, leaves too little. Delaying the slices' clock pins at the tree
  step cost 1,947 more hold buffers and stopped global routing. The next
  steps are the planned trunk (plan, section 4.1), or capturing the core
  requests ahead of the root gate as the responses are (an RTL change).
- The slices' timing view states a minimum period of 1,023.8 ps that the
  slice's own timing does not give (989.2 ps in the same session); the
  cause is not found.
- Hold at FF misses by 5.1 ps on four ring inputs in the top, where the
  flow's final report met it by 7.9 ps; the routed repair's 3 ps margin is
  too small for the sign-off extraction.
- The top's routing check finds 22 markers (the router counted 49). Eight
  are M5 shorts where the top's vias onto the slices' inner-end M4 pins
  reach the M5 obstruction that the slice keeps beside those pins; the
  merged layout has no metal there and LVS traces no short, but the
  abstract's obstruction counts. Twelve are end-of-line faults at the
  slices' spine-edge pins, among them jogs of neighbouring nets on the one
  M6 track of that pin row, which DRC also finds (two M6 spacing markers).
  The run record `runs/top_routing.rst` traces the earlier layout's faults
  to vias on the slices' long-edge M5 pins, which are 0.084 um deep; pins
  at least 0.118 um deep would take a via on a track in every orientation.
- The slice's constraint audits have not finished a judged run since the
  first pass: they ran past their time-out while the top's runs shared the
  machine, and the time-out is now three times longer. The next whole slice
  run, on a quiet machine, settles them and the top's levels check.
- `make ir-maps` does not run on these layouts: the workload activity of
  the netlist runs names the slice instance by its flattened name, and the
  script annotates no pin of the slice. The sign-off command's own drop
  checks pass at both levels.
- The top carries 13,753 hold buffers and each slice 8,267. The top's scan
  chains now keep the flip-flops of one clock gate together, which took two
  thirds of the top's hold buffers off the scan inputs; the slice still
  orders its chains by location alone.
- The stop is larger than planned: 42,059 cells a slice and 57,024 in the
  top after routing, 225,260 in all against 113,000. Hold buffers (8,267 in
  each slice and 13,753 in the top) and the buffers on the long buses make
  most of the difference.
- The top's equivalence and RTL proof hold the slices' `scan_in` pins at 0,
  because the top's stitch drives them from top flip-flops where the RTL
  ties them to ports. A wrong stitch there is caught by the scan shift
  simulation, not by the proof. Stitching each slice first in its chain
  would remove the hold.
- Flat timing cannot time scan shift.
- After a reset that leaves a tag waiting, the slice grants nothing until
  that tag's last beat or response arrives, which has no bound when beats are
  left on the ring again and again (RV-37).
- The port throughput goal is met at the specification's limit (0.96 of
  entries / 96) with no margin; the plain proportion of the requirements,
  entries / 96, is not met (RV-32).
- Scan shift enables and writes the receive-buffer SRAMs from the shifted
  flip-flop contents, since `scan_en` does not gate their enables.
- The false path to `scan_out` in the functional and memory-test modes rests
  on the scan protocol, with a written reason and no proof.
- Three mutants survive the top's draw; one changes a bit that the
  stop-range test never reads, one only adds clock edges to a header row,
  and one needs a beat after a retry without a line while an earlier beat
  waits to be written.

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
the constraints (`doc/constraints.rst`).
