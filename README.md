# Harmonic-sum detector

The harmonic-sum detector follows the matched-filter stage of a pulsar search
processor. It takes one frequency-acceleration power plane per dispersion
trial over a 256-bit AXI4-Stream input, sums up to 16 harmonics of every
candidate fundamental, normalizes and thresholds the 2-, 4-, 8- and
16-harmonic sums, and returns the 16 best candidates of each pass on a 64-bit
AXI4-Stream output. It is built in ASAP7 for a 1.0 GHz core clock as eight
identical slice partitions (`hsd_slice`, each with eight 256x64 SRAM banks)
under a top level (`hsd_top`), 64 SRAM macros in all.

![Slice after placement](runs/hsd_slice_place.png)

The picture shows one slice after placement (run "hsd_slice place 2"): the
eight banks in blue against the spine edge, the ports in red on that edge, and
the cell density in grey.

## Targets and results

Bench figures come from the sign-off function run of commit `@COMMIT@`
(`signoff run signoff/hsd_top.toml --only lock,design,bench,mutants,coverage`).
Layout figures name their run in `runs/runs.csv`. Slack is at SS (0.63 V,
100 C) with 5% OCV and ideal clocks, and every path through a bank rests on
its typical-only view, so those figures are estimates.

@TABLE@

## Status

@STATUS@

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
