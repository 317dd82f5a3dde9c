# Harmonic-sum detector

The harmonic-sum detector follows the matched-filter stage of a pulsar search
processor. It takes one frequency-acceleration power plane per dispersion
trial over a 256-bit AXI4-Stream input, sums up to 16 harmonics of every
candidate fundamental, normalizes and thresholds the 2-, 4-, 8- and
16-harmonic sums, and returns the 16 best candidates of each pass on a 64-bit
AXI4-Stream output. It is built in ASAP7 for a 1.0 GHz core clock as eight
identical slice partitions (`hsd_slice`, each with eight 256x64 SRAM banks)
under a top level (`hsd_top`), 64 SRAM macros in all.

![Top after placement](runs/hsd_top_place.png)

The picture shows the top after placement (run "hsd_top place 2"): eight
slices in two rows around the spine, the south band with the interface units,
the ports in red on the south edge and the cell density in grey. One slice
after placement is in runs/hsd_slice_place.png.

## Targets and results

Bench and mutant figures come from the CI run of commit `507e9d0`
(`signoff run signoff/hsd_top.toml --only lock,design,bench,mutants`).
Coverage was run once, on the RTL of commit `23f36ba`, and joins CI at RTL
freeze.
Layout figures name their run in `runs/runs.csv`. Slack is at SS (0.63 V,
100 C) with 5% OCV and ideal clocks, and every path through a bank rests on
its typical-only view, so those figures are estimates.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | slack >= 0 at 1.0 ns | slice +1.3 ps placed, -7.1 ps with global-route parasitics; top -356.6 ps placed | runs "hsd_slice place 2", "hsd_top place 2" |
| Hold at SS and FF | slack >= 0 | slice +5.6 ps and top -83.3 ps at SS placed (ideal clocks); FF after the clock tree not yet | runs "hsd_slice place 2", "hsd_top place 2" |
| Uncertainty, port budgets (450, 400, 1,000 ps, JTAG 40%) | as the limits | in every mode's SDC; early sign-off sdc, constrained and exceptions pass at both levels | CI |
| SLVT share per level | at most 28% | 0% at both levels (no repair after the tree yet) | runs "hsd_slice place 2", "hsd_top place 2" |
| Partition utilization | 53% | outline sized for 52.5% after 1.3 growth; 46.5% after placement | run "hsd_slice place 2" |
| Channels between partitions | at most 12 um | 11.664 um, spine 11.880 um | top floorplan |
| Signal layers | M1-M6 slice, M1-M7 top | slice global route on M2-M6; slice LEF has no M7 | run "hsd_slice place 2" |
| Static IR drop at 1.25 x virus power | 3% per rail, both levels | not analysed yet | open |
| Last bank read to ranked entry | at most 12 cycles | 11 cycles | test=latency |
| Sustained gather rate | at most 1.5 x 16/lanes | 2.031 cycles at 8 lanes (ratio 1.016) | test=workload |
| Input-bound rate with loading | at most 3.0 cycles per candidate | 2.988 | test=workload |
| Power virus bank accesses | every bank every cycle | 44.5% of bank-cycles by chip enable; every bank clock runs | test=virus |
| Memory BIST | passes in simulation on the final netlist | passes on the RTL; final netlist not yet | test=bist |
| Size | about 206,000 cells, 64 SRAM macros | about 396,500 placed cells (8 x 45,485 + 26,805) before scan and tree, 64 macros | runs "hsd_slice place 2", "hsd_top place 2" |
| Testbench mutants | 26 of 30 and 14 of 20 | one survivor in 50 (29 of 30, 20 of 20) | CI, commit 507e9d0 |
| Coverage | 90% of lines and branches | passes | commit 23f36ba |

## Status

The design is not signed off. Both levels are synthesized and placed at full
size on the designed floorplan. The slice's clock tree, routing and GDS stages
are written and were started, and the top is placed only. Every check that
needs a routed database is listed in `signoff/pending` with its reason.

Open items:

- The top misses setup by 356.6 ps after placement (run "hsd_top place 2"),
  against an aim of -50 ps at this stage.
- The slice is about twice the plan's 24,000 cells, and the chip about
  396,500 cells against about 206,000. The reason and the cell count for each
  LANES setting are in the specification, section Size.
- The power virus reaches 44.5% of bank-cycles by chip enable, not every bank
  every cycle. Word reuse caps a gathering slice near 53%. The bank's Liberty
  charges every clock edge, and every bank clock runs in the virus, so SRAM
  power is counted at the accessed figure (design review, row 14).
- One mutant survives: the ranker's handling of two insertions in consecutive
  cycles, which cannot occur because a candidate takes at least 16/LANES = 2
  cycles.
- Memory BIST started while a pass runs leaves that pass's outcome
  undefined, and the interface definition does not state it yet. The top
  does not hold BIST back until the slices are idle.
- CAPS reads its lane count from a constant in the top's register block,
  which must follow any change of the slice's LANES default.
- Slice chains 0 to 63 pass straight through the top in the RTL, and the
  top's own chains 64 to 71 are tied off until the flow stitches them.
- IR drop, clock trees, routing, gate-level simulation, scan shift, flat
  timing and the four-state simulation are not run yet.

## Using the repository

Required tools: Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator,
Icarus Verilog, KLayout, GNU make, Python 3 and the installed sign-off command
`signoff`, which is the project's sign-off. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7` (OpenROAD-flow-scripts); nothing of the kit is
copied into the repository, and run-time copies go under `build/`.

The test command is `make ci`. It runs the lock, design, testbench and mutant
checks of the top, the slice flow through global placement with its checks
(unconstrained endpoints, constraints that match nothing, illegal macros,
unconnected supplies), the early sign-off checks of both levels and the
project's own checks on their bad inputs. `.ci/run` installs what it needs and
calls it.

| Target | What it builds |
|---|---|
| `make synth floorplan pdn global-place place` | Slice stages, each saved as a database under `build/hsd_slice/` |
| `make abstract` | Slice LEF and SS/FF timing models for the top |
| `make synth-top floorplan-top place-top` | Top stages under `build/hsd_top/` |
| `make check-slice check-channels` | Own checks of utilization, SLVT share, floorplan and channel width |
| `make check-scripts check-channels-bad` | Each own check on a bad input, which must fail |
| `make ci` | The continuous-integration run |

A stage reruns only when the content of its inputs changes. `build/` is never
committed; make rebuilds every result from the committed files.

The design is described in `doc/`: the specification with its floorplan,
clocking and derivations, the interface definition of every port and
register, and the design review record. Run records are in `runs/`.
