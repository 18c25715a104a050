# Scarba-RDR ring stop data router

Scarba-RDR is the ring stop of one four-core stop of a 48-core server
processor. It extracts the beats that the data ring brings for its four cores,
inserts their outgoing beats into free ring slots, and holds data supplied by
another cache in a speculative receive buffer until the combined response for
its tag is clean. It is built in ASAP7 at 1.0 GHz as two levels: the partition
`port_slice`, placed four times (R0, MY, MX, R180), and the top `ring_stop`,
with 24 SRAM macros in all.

![Routed ring stop](doc/ring_stop_route.png)

The picture shows the routed top of commit dbea248 (no router marker): the
four slices at the corners, the spine between them, the centre column with
the injection-queue macros, and the M9 straps of the bump columns. It was
drawn with `make readme-picture` from that layout's DEF and reduced to 48
colours.

## Status

The figures below come from the layout of commit **dbea248**. It holds the
repairs of the layout of 4b39168 (beats for a stop in reset or memory test
are extracted so that they free their slots, a configuration request taken
before `rst_n` falls is answered, eight staging places a bank, bumps on a
50 um array) and two mends of that layout. The staging places share one
input mux for the even and one for the odd places of a bank, so that the
slice starts at 0.530 of its outline (0.560 before), and the top's routed
repair times the slices' input checks with the clock that sign-off reads at
their pins, so that flat timing passes (-14.7 ps before). Both levels were
built from that commit in a work tree, to GDS, and the sign-off command's
whole run and the project's measurements were made on that build (Flat
Timing and Utilization Repair run record, `runs/flat_repair.rst`). Later
commits change documents and their pictures, run records, the pending list and
`runs/signoff.csv` only.

- The slice is **SIGNOFF PASS**: the sign-off command's whole run passed
  28 checks in 86 minutes, among them DRC, LVS, routing, the clock check
  and the constraint audits. Setup is +19.8 ps at SS and hold +7.3 ps at FF
  in every mode; 11.40 mW at TT, a drop of 0.47% at the sign-off load, and
  29 of 30 mutants and 20 of 20 in control logic caught.
- The top is **SIGNOFF OPEN**: the sign-off command's whole run passed 28
  checks in 56 minutes, among them DRC, LVS, routing, the clock check
  (largest register clock slew 30.0 ps at TT, port skew 19.9 ps at FF) and
  the constraint audits. Setup is +39.4 ps at SS and hold +4.3 ps at FF in
  every mode; 82.8 mW at TT and a drop of 0.76% (VDD) and 0.79% (VSS) at
  the sign-off load. The one open check is its goals, below.
- The top's ring throughput misses its goal under the workload with random
  destinations: 27.78 GB/s clockwise and 28.03 GB/s counter-clockwise
  against 31.9. A slice sends its lines in the order it took them across
  both directions, and each injection queue takes one beat a cycle, so a
  direction whose queue drains while the slices hold lines for the other,
  full, direction is not refilled in time. With each core alternating the
  directions line by line the same load gives 31.98 and 32.00 GB/s. Both
  goals stand in `signoff/pending`.
- The project's measurements on the layout pass: flat timing of both
  netlists (setup +23.3 ps at SS, hold +11.8 ps at FF), scan shift through
  every chain of both levels, the four-state run, the March test, the
  power ratios, the drop maps at 1.25 times load, the SLVT and gating
  shares and the floorplan check.
- A clean-clone rehearsal of `.ci/run` with an empty HOME at fa7f445
  passed (`ci: 15 passed, 0 failed`).

Release 1.0 (4274092) is the previous signed-off layout; its record is
`runs/clock_balance.rst`.

## Targets and results

The table gives each target of the specification against the measured
result, with the commit and run that produced it. The runs are those of
section Status on the layout of dbea248. Run records are in `runs/`.

| Target | Limit | Result | Commit, run |
|---|---|---|---|
| Ring throughput, clockwise | at least 31.9 GB/s | **missed**: 27.78 GB/s with random destinations; 31.98 GB/s with each core alternating directions | dbea248, bench `workload` |
| Ring throughput, counter-clockwise | at least 31.9 GB/s | **missed**: 28.03 GB/s with random destinations; 32.00 GB/s with each core alternating directions | dbea248, bench `workload` |
| Port throughput, 96-cycle responses | at least 0.96 x entries / 96, at most 0.48 lines a cycle | 0.3200 lines a cycle at 32 entries (ratio 0.960) in the bench; 0.3253, 0.4835 and 0.4855 lines a cycle at 32, 48 and 64 entries in the slice's port-rate bench (worst of seeds 1 to 3) | dbea248, bench `port_peak`; d2366e4, `make port-rate` |
| One core's egress | one beat a cycle | 1.0 for two ports sending in opposite directions, and for a lone port with the other queue full | dbea248, bench `one_port` (goal `bench_port_egress_beats_per_cycle`) |
| Response to first beat | at most 7 cycles | 6 cycles | dbea248, every bench run |
| Ring transit | at most 4 cycles | 3 cycles | dbea248, every bench run |
| No SRAM enable while idle, none in scan shift | none | none in the bench's `idle` run; none in scan shift on the final netlists of both levels (4 slice and 24 stop SRAMs, every chip and write enable low through every shift) | dbea248, bench and the run of section Status (`make scan-shift-LEVEL`) |
| Setup and hold, slice | slack at least 0, every mode | met in all 54 items: setup +19.8 ps at SS, hold +7.3 ps at FF | dbea248, slice's whole run |
| Setup and hold, top | slack at least 0, every mode | met in all 54 items: setup +39.4 ps at SS, hold +4.3 ps at FF and +22.7 ps at TT; minimum period met by 14.8 ps; shift setup passes | dbea248, top's whole run |
| Flat timing across both levels | slack at least 0 | met: func and mbist setup +23.3 ps at SS, hold +29.8 ps at SS and +11.8 ps at FF; shift hold +9.6 ps at FF | dbea248, `make flat-timing` |
| SLVT share | at most 25% of cells | 0% in the slice, the top and the whole stop | dbea248, `make vt-gating` |
| Flip-flops behind clock gates | at least 90% | 99.91% of the slice's, 97.38% of the top's own, 99.37% of the whole stop's | as above |
| Idle standard-cell power | at most 15% of full load | 3.3% at TT (5.1% at SS) | dbea248, `make workloads power-ratio` |
| One port at full load | at most 40% of full load | 29.6% of standard-cell power, 31.2% of total at TT; full load 93.6 mW (76.3 mW standard cells, 17.3 mW SRAMs, the SRAMs estimated) | as above |
| Static IR drop at 1.25 x full load | at most 3% per rail (2.25% top, 0.75% slice) | summed 1.621% on VDD and 1.524% on VSS (worst of the top plus worst of a slice); at the worst slice position 1.601% (VDD, slice 0) and 1.483% (VSS, slice 1); 48 bumps on a 50 um array | dbea248, `make ir-maps` |
| Static drop at the sign-off load | slice 0.6%, top 1.8% | slice 0.47%; top 0.76% (VDD) and 0.79% (VSS), 48 bumps | dbea248, whole runs |
| Scan chains | every chain shifts, at most 1,000 flip-flops | all 10 slice chains (921 and 922) and all 48 top chains (up to 979) shift | dbea248, `make scan-shift-LEVEL` |
| March test on the final netlist | passes | all 24 SRAMs pass, `mbist_done` 647 cycles after start | dbea248, `make bist-netlist` |
| Cells | about 24,000 a slice, 17,000 top (the plan follows synthesis) | 27,005 a slice and 25,767 for the top after synthesis; 35,905 placed in the slice (3,065 hold buffers) and 47,906 in the top (25,973 logic, 643 clock tree, 17,431 repair, 3,859 hold buffers), 191,526 in the stop | dbea248, `make cell-classes-LEVEL` |
| Outline | slice at most 14,884 um2, top at most 125,595 um2 | slice 270.216 x 55.080 um (14,883.5 um2), top 802.008 x 156.600 um (125,594.5 um2) | dbea248, goals |

The checks that CI runs at every landing passed in a clean-clone rehearsal
of `.ci/run` (see section Status). The top's whole sign-off run passed the
same function checks: lock, design, bench, coverage, mutants, equivalence
and the RTL proof.

| Check | Result |
|---|---|
| Lock, design and bench | pass, twelve runs, 15 of 15 items |
| Coverage | 100% of lines, 99.74% of branches at the top |
| Mutants of the top's draw | 28 of 30 caught, 20 of 20 in control logic. Survivors: the inner input register's valid bit of slice 3 held at 1 in bank 1's offer, which opens a staging place's gate with no beat there, so that the place loads the input mux and overwrites a staged beat when the bank's places are all or all but one in use; a header row's gate enable held open, which loads the row with every later grant's header, so that a queued line can leave with another line's header. Both are read from the RTL, not run at the ports. No test catches them yet |
| Mutants of the slice's draw | 29 of 30 caught, 20 of 20 in control logic. Survivor: a response term of the gate enable of tracker rows 8 to 15 held at 1, which adds clock edges there; the rows' registers hold by their own logic (read from the RTL) |
| Bench fault tests | every planted fault fails the bench |
| Port-rate bench | passes at 32, 48 and 64 entries |
| Placed slice netlist against its RTL | proved equal |
| Early sign-off of both levels | pass |
| Floorplan and scan targets of the placed slice | pass: start utilization 0.530, placed 0.605; each damaged copy fails |

`TRACKER_ENTRIES` is 32, the value in the accepted range of 32 to 64 that
comes nearest the estimate of 24,000 cells a slice. The count barely moves
with the entries, because the receive staging and the ingress correction
dominate.

## Open items

- The ring throughput goal is missed under the workload with random
  destinations (27.78 and 28.03 GB/s against 31.9), for the cause given in
  section Status. Meeting it needs the slices to send lines out of order
  across the directions, or the queues to take more than one beat a cycle;
  neither is in the design.
- Two mutants of the top's draw survive without a test that catches them
  (section Targets and results, check table): the sign-off bars are met,
  but each still wants a better test. The draw of the layout of 4b39168
  left a third, a staging place's gate enable held open, which overwrites
  staged beats so that a core is delivered wrong data; no test catches it
  either.
- The staging depth of eight is not model-checked: the pipeline model's
  run at that depth does not end within the five-minute limit of
  `make model`. The runs at depths 5 to 7 bear out the hold rule.
- The bench's case of a reservation pinned on a beat for a stop in memory
  test shows the stop's lines leaving through the slots that the stop frees
  itself, so it exercises the one-slot-a-loop reservation path only
  briefly.
- The outermost rails of the top's long edges have no via stack up to M7
  under the slices' core pin groups. A trial build placed 170 port buffers
  in such a stretch, and they dropped 2.78% on VSS. The drop maps of the
  layout of dbea248 show no such spot (worst 0.981% and 1.032% in the
  top), but no keep-out stops it (Bump Array run record).
- The slices' clock still moves against the top's registers from SS to FF
  (`make clock-latency`: -11.9 to +6.1 ps at SS, +13.3 to +20.5 ps at FF),
  because the taps' matching buffers are cells and most of the slices'
  path is the trunk's wire. The routed matching's tap bias
  (`CLOCK_TAP_BIAS`) was measured on an earlier layout; the slices' clock
  pin difference (`CLOCK_SLICE_LATE`) on the layout of 4b39168.
- A lost message (a ring reset at one stop alone, which the specification
  forbids, or a fabric fault) stops a slice's grants after `rst_n` until
  power-up, since the drain window waits for every held entry (RV-37).
- The top's equivalence and RTL proof hold the slices' `scan_in` pins at 0,
  because the top's stitch drives them from top flip-flops where the RTL
  ties them to ports. A wrong stitch there is caught by the scan shift
  simulation, not by the proof.
- `signoff run --release` was not run.

## Using the repository

The project needs the installed tools of its machine: OpenROAD-flow-scripts
in `$FLOW_HOME`, the ASAP7 platform, OpenROAD, OpenSTA, Verilator, KLayout,
rumur for the protocol models, and the sign-off command `signoff`, which is
the project's sign-off. Synthesis, the router, the simulator and the
equivalence checker are the team's tools; `tools/` binds them and says which
tool runs each step.

| Command | What it does |
|---|---|
| `make ci` | the landing checks: SRAM views and models and their tests, lock, design, bench, coverage, mutants and the bench's own fault tests, the slice's port-rate bench, the slice through global placement with its placement gate test and its equivalence with the RTL, early constraint checks of both levels, the floorplan check |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on each, and the project's measurements below; it counts the steps that fail |
| `make layout-port_slice abstract-port_slice layout-ring_stop` | both levels to GDS, with the slice's LEF and timing views between them |
| `make gatesim` | scan shift through every chain of both final netlists, the four-state reset run and the memory test on the final netlists (`make test-gatesim` runs their tests) |
| `make flat-timing`, `make power-ratio`, `make vt-gating`, `make ir-maps` | flat timing across both levels, the idle and one-port power ratios, the SLVT and gating shares, and the drop maps at 1.25 times load (each has a `test-` target) |
| `make workloads` | the activity of the idle, one-port and full-load bench runs on the final netlists, which `make power-ratio` and `make ir-maps` read |
| `make handoff` | the hand-off views of both levels into `build/handoff`, with a manifest of source database, commit and step |
| `make port-rate` | the slice's port-rate bench at 32, 48 and 64 tracker entries (`PORT_RATE_ENTRIES`, `PORT_RATE_DEPTH`) |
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
