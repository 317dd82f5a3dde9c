# Harmonic-sum detector

The harmonic-sum detector follows the matched-filter stage of a pulsar search
processor. It takes one frequency-acceleration power plane per dispersion
trial over a 256-bit AXI4-Stream input, sums up to 16 harmonics of every
candidate fundamental, normalizes and thresholds the 2-, 4-, 8- and
16-harmonic sums, and returns the 16 best candidates of each pass on a 64-bit
AXI4-Stream output. It is built in ASAP7 for a 1.0 GHz core clock as eight
identical slice partitions (`hsd_slice`, each with eight 256x64 SRAM banks)
under a top level (`hsd_top`), 64 SRAM macros in all.

![Slice after routing](runs/hsd_slice_route.png)

The picture shows one slice after routing and its ECO: signal wires on M3
(green), M4 (yellow), M5 (red) and M6 (violet), with the four bank columns
against the north (spine) edge. The top after placement is in
runs/hsd_top_place.png, its global-route overflow before the router fix in
runs/hsd_top_congestion.png, and the slice's IR map in
runs/hsd_slice_ir.png.

## Targets and results

Bench, coverage and mutant figures come from the sign-off run of the slice
configuration on commit `4f3f719`, which runs the bench of the top around
`dut.u_slice_0`, and agree with the CI run. The slice's layout figures come
from the same whole sign-off run (`signoff run signoff/hsd_slice.toml`, on
ECO 2, runs/slice_route.rst). The top's figures come from its flow runs in
runs/top_route.rst, with estimated parasitics, and name their run in
runs/runs.csv. CI passed on a clean clone of commit `1d32eff` (9 steps, 546
s). Slack is at SS (0.63 V, 100 C) with 5% OCV unless stated, and
every path through a bank rests on its typical-only view, so those figures
are estimates.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | slack >= 0 at 1.0 ns | slice +29.4 ps routed (sign-off, every mode); top +8.4 ps after the clock tree, -60.4 ps with global-route parasitics on the placement | runs/slice_route.rst; "hsd_top route 4" |
| Hold at SS, TT and FF | slack >= 0 | slice +9.1 ps at FF routed (sign-off); top +6.1 ps at FF after the clock tree | runs/slice_route.rst; "hsd_top route 4" |
| Clock skew and port registers | 5% or 30 ps of the mean arrival | slice skew 50.2 ps, port registers 30.7 ps (passes the clocks check); top port registers within 22.2 ps at SS | sign-off; "hsd_top route 4" |
| Uncertainty, port budgets (450, 400, 1,000 ps, JTAG 40%) | as the limits | in every mode's SDC; sdc, constrained and exceptions pass at both levels | sign-off, CI |
| SLVT share per level | at most 28% | slice 0.1% routed; top 0% | own check |
| Partition utilization | 53% | 50.0% routed | sign-off |
| Channels between partitions | at most 12 um | 11.664 um, spine 11.880 um | top floorplan |
| Signal layers | M1-M6 slice, M1-M7 top | slice M2-M6, nothing above M6; top not routed | runs/slice_route.rst |
| Static IR drop at 1.25 x virus power | 3% per rail, both levels (0.8% for the slice at virus power) | slice 0.67% VDD, 0.56% VSS with M7 straps kept in the corridors (power and IR checks alone), 2.12% before; top not analysed | runs/top_route.rst, runs/slice_route.rst |
| Last bank read to ranked entry | at most 12 cycles | 11 cycles | test=latency |
| Sustained gather rate | at most 1.5 x 16/lanes | 2.031 cycles at 8 lanes (ratio 1.016) | test=workload |
| Input-bound rate with loading | at most 3.0 cycles per candidate | 2.988 | test=workload |
| Power virus bank accesses | every bank every cycle | 44.5% of bank-cycles by chip enable; every bank clock runs | test=virus |
| Power on test=virus | none set | slice 41.9 mW, 23.5 mW of it in the banks | sign-off |
| Memory BIST | passes in simulation on the final netlist | slice gate-level simulation passes every run, BIST included; top netlist not routed | sign-off (gatesim) |
| Scan chains | at most 1,000 flip-flops, every chain shifts | slice 8 chains of 856 or 857 shift on the routed netlist; top 72 chains (61,505 flops) shift on its scan-stage netlist | scripts/scan_shift.py |
| Size | about 206,000 cells, 64 SRAM macros | slice 48,836 placed cells routed, so about 390,700 in the slices and 33,400 at the top after its tree | sign-off; "hsd_top route 4" |
| Testbench mutants | 26 of 30 and 14 of 20 | top 29 of 30 and 20 of 20; slice 29 of 30 and 18 of 20 | CI; slice sign-off |
| Coverage | 90% of lines and branches | top 100% of lines and 99.8% of branches; slice 99.6% and 99.0% | CI; slice sign-off |

## Status

The design is not signed off. The slice is routed to GDS with its hand-off
views, and its whole sign-off run fails only static IR drop and the first
`--record` run. The top has its scan chains and clock tree but does not yet
route. Every open item is listed in `signoff/pending` with its figure.

Open items:

- The slice's whole sign-off run predates the M7 straps kept in the
  corridors. On the new feed points its power and IR checks pass (0.67% and
  0.56% against 0.8%), but a whole run with `--record` is still to come.
- The top global-routes with zero overflow (route run 6) but misses setup by
  21.1 ps there, and its global placement with the column fences diverges
  and falls back to an earlier snapshot, for a reason not yet found.
- The top has no detailed routing, GDS, IR analysis, gate-level simulation
  or whole sign-off run yet, and flat timing has run only as a smoke test.
- The top's synthesis does not keep register names, so the crossing entry
  for the BIST fail flags matches nothing until it does.
- The slice is about twice the plan's 24,000 cells, and the chip about
  424,000 cells against about 206,000. The reason and the cell count for
  each LANES setting are in the specification, section Size.
- The power virus reaches 44.5% of bank-cycles by chip enable, not every bank
  every cycle. Word reuse caps a gathering slice near 53%. The bank's Liberty
  charges every clock edge, and every bank clock runs in the virus, so SRAM
  power is counted at the accessed figure (design review, row 14).
- One mutant in the main draw survives: the ranker's handling of two
  insertions in consecutive cycles, which cannot occur because a candidate
  takes at least 16/LANES = 2 cycles.
- CAPS reads its lane count from a constant in the top's register block,
  which must follow any change of the slice's LANES default.
- The flow's repair stages leave `bist_en` under a false path, so the ECO
  stage repairs its shift-mode hold. The slice's DRC check sampled 55 of 272
  windows in this run.
- Icarus cannot compile the crossbar's variable index on the outer
  dimension of a packed array, so the four-state simulation
  (`scripts/four_state.py`) runs the top's RTL with the slice as Yosys
  elaborates it. It finds every control output known after reset.

## Using the repository

Required tools: Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator,
Icarus Verilog, KLayout, GNU make, Python 3 and the installed sign-off command
`signoff`, which is the project's sign-off. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7` (OpenROAD-flow-scripts); nothing of the kit is
copied into the repository, and run-time copies go under `build/`.

The test command is `make ci`. It runs the lock, design, testbench, mutant
and coverage checks of the top, the slice flow through global placement with
its checks (unconstrained endpoints, constraints that match nothing, illegal
macros, unconnected supplies), the early sign-off checks of both levels and
the project's own checks on their bad inputs. The slice flow, the top's
synthesis and the function checks run side by side. `.ci/run` installs what
it needs and calls it.

| Target | What it builds |
|---|---|
| `make synth floorplan pdn global-place place` | Slice stages, each saved as a database under `build/hsd_slice/` |
| `make scan cts global-route route eco gds views` | Slice back end; the ECO stage writes the hand-off database `final.odb`, and `views` writes the LEF and one Liberty view a corner |
| `make synth-top floorplan-top place-top` | Top stages under `build/hsd_top/` |
| `make scan-top cts-top global-route-top route-top gds-top` | Top back end (routing does not yet complete) |
| `make check-slice check-channels` | Own checks of utilization, SLVT share, floorplan and channel width |
| `make check-scripts check-channels-bad check-signoff-scripts` | Each own check on a bad input, which must fail |
| `make signoff` | Both levels from a clean checkout to GDS, the sign-off command on each and the own scripts (scan shift, four-state simulation, flat timing, utilization, SLVT share, channels) |
| `make ci` | The continuous-integration run |

A stage reruns only when the content of its inputs changes. `build/` is never
committed; make rebuilds every result from the committed files.

The design is described in `doc/`: the specification with its floorplan,
clocking and derivations, the interface definition of every port and
register, and the design review record. Run records are in `runs/`.
