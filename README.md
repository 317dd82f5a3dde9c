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
against the north (spine) edge. The routed top is in runs/hsd_top_route.png
(route run 11: the slices as outlines, the M7 corridors over the south row,
the band along the south edge and the spine between the rows), its placement
in runs/hsd_top_place_r10.png, its corridors in runs/hsd_top_corridors.png,
and the slice's IR maps in runs/hsd_slice_ir.png (sign-off run, 0.67%) and
runs/hsd_slice_ir_first.png (before the corridor straps, 2.12%).

## Targets and results

The slice's figures come from its whole sign-off run on commit `c9ba2e1`
(`signoff run signoff/hsd_slice.toml`, ECO 2 database, feed points of the
top's corridor straps), which ends in SIGNOFF PASS and whose figures are in
runs/signoff.csv and runs/slice_route.rst; the slice rebuilt from a clean
build area on commit `efea02e` gave the same figures and again SIGNOFF PASS
(runs/top_route.rst, route run 9). Bench, coverage and mutant
figures of the top come from CI. The routed top's flow figures come from route
run 11 (commits `fa0daf7` to `8c8274a`, runs/top_route.rst and "hsd_top
route 11" in runs/runs.csv), which has had no whole sign-off run yet. The
top's sign-off figures (power, IR, gate-level simulation, DRC, LVS) and flat
timing still come from route run 10's whole run (commit `0b3134d`,
`signoff run signoff/hsd_top.toml -j 10`, runs/top_signoff.txt).
CI passed on clean clones of commits `fa0daf7` (9 steps, 569 s) and `ea1c928` (9 steps, 662 s). Slack is at
SS (0.63 V, 100 C) with 5% OCV unless stated, and every path through a bank
rests on its typical-only view, so those figures are estimates.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | slack >= 0 at 1.0 ns | slice +29.4 ps routed (sign-off, every mode and corner); top +26.1 ps routed (route run 11, router's extraction), +15.2 ps at global route; route run 10's sign-off run -9.7 ps, flat -9.7 ps | sign-off; "hsd_top route 11"; flat timing |
| Hold at SS, TT and FF | slack >= 0 | slice +9.1 ps at FF routed (sign-off); top -59.0 ps at FF and -11.8 ps at SS routed (route run 11, router's extraction; column 3 slices to the spine), +10.0 ps at global route; route run 10's sign-off run -35.0 ps at FF and -163.1 ps in shift mode, flat -47.8 ps at FF | sign-off; "hsd_top route 11"; flat timing |
| Clock skew and port registers | 5% or 30 ps of the mean arrival | slice skew 50.2 ps, port registers 30.7 ps (the clocks check passes); top port registers within 30.5 ps at SS after the tree | sign-off; "hsd_top route 7" |
| Uncertainty, port budgets (450, 400, 1,000 ps, JTAG 40%) | as the limits | in every mode's SDC; sdc, constrained and exceptions pass at both levels (top: early run on its global-route database) | sign-off, CI |
| SLVT share per level | at most 28% | slice 0.1% routed; top 0.7% routed (234 of 35,144 cells) | scripts/check_slvt.tcl; "hsd_top route 11" |
| Partition utilization | 53% | 50.0% routed | sign-off |
| Channels between partitions | at most 12 um | 11.664 um, spine 11.880 um (routed top) | scripts/check_channels.tcl, "hsd_top route 11" |
| Signal layers | M1-M6 slice, M1-M7 top | slice M2-M6, nothing above M6; top M2-M7, M7 over the south row only in the corridors, 133 router violations left (route run 11) | runs/slice_route.rst; runs/top_route.rst |
| Static IR drop at 1.25 x virus power | 3% per rail, both levels (0.8% for the slice at virus power) | slice 0.67% VDD, 0.56% VSS (ir check passes); top VDD 57.77% worst, 0.45% average, on the band's top rail, which had no via to the grid; VSS 2.02% worst, inside slice 2 (route run 10's sign-off run; the ir check fails both; route run 11 adds the vias, not yet judged) | sign-off; runs/hsd_slice_ir.png, runs/hsd_top_ir.png |
| Last bank read to ranked entry | at most 12 cycles | 11 cycles | test=latency |
| Sustained gather rate | at most 1.5 x 16/lanes | 2.031 cycles at 8 lanes (ratio 1.016) | test=workload |
| Input-bound rate with loading | at most 3.0 cycles per candidate | 2.988 | test=workload |
| Power virus bank accesses | every bank every cycle | 44.5% of bank-cycles by chip enable; every bank clock runs | test=virus |
| Power on test=virus | none set | slice 41.9 mW, 23.5 mW of it in the banks; die 371.7 mW (route run 10) | sign-off |
| Memory BIST | passes in simulation on the final netlist | gate-level simulation passes every run, BIST included, at both levels (top: route run 10's final netlist) | sign-off (gatesim) |
| Scan chains | at most 1,000 flip-flops, every chain shifts | slice 8 chains of 856 or 857 shift on the routed netlist; top 72 chains (61,513 flops, longest 944) shift on route run 11's routed netlist | scripts/scan_shift.py |
| Size | about 206,000 cells, 64 SRAM macros | slice 48,836 placed cells routed, so about 390,700 in the slices and 35,144 at the routed top (the size check passes at both levels) | sign-off; "hsd_top route 11" |
| Testbench mutants | 26 of 30 and 14 of 20 | top 29 of 30 and 20 of 20; slice 29 of 30 and 19 of 20 | CI; sign-off |
| Coverage | 90% of lines and branches | top 100% of lines and 99.8% of branches; slice 99.6% and 99.0% | CI; sign-off |

## Status

The design is not signed off. The RTL is frozen at commit `2ccbf3d`
(specification, section RTL freeze): from here on an RTL change needs a
reason from a report, a review or a failing test. The slice is routed to GDS
with its hand-off views and passes its whole sign-off run. Route run 10
(commits `da3570e` and `0b3134d`) took the top through every stage and a
whole sign-off run of `signoff/hsd_top.toml` in every mode and corner for
the first time. That run ends in SIGNOFF FAIL with ten checks open, each
listed in `signoff/pending` with its figure (runs/top_route.rst, route run
10). Route run 11 (commits `fa0daf7` to `8c8274a`) legalizes the band
without its column fences, so that detailed routing ends after six passes
with 133 violations instead of 2,827. It meets setup (+26.1 ps at SS) and
misses hold by 59.0 ps at FF on the paths from column 3's slices to the
spine (runs/top_route.rst, route run 11). Its ECO round for that hold miss
(commit `fe6e4e4`) and its whole sign-off run had not ended when these
records were written.

Open items:

- The top's detailed routing leaves 133 violations (M5 spacing and shorts,
  V4 cut spacing) in the lower band and over the south row (route run 11).
  The deck's DRC and LVS have not been run on that layout; route run 10's GDS
  broke 11 rules and had 300 shorts where its 2,827 markers stood.
- Routed top hold: -59.0 ps at FF from the slices of column 3 to the spine
  registers above them, whose clock climbs the corridor on 100.8 ps of wire
  at FF, and -5.4 ps at the AXI4-Lite output ports. The ECO stage's hold
  round on route run 11 (337 buffers) was routing again after a pin without
  an access point (DRT-1231) when these records were written.
- Route run 11 has had no whole sign-off run, so its fixes for IR drop (the
  band's top VDD rail and the spine's lowest rail now reach the grid), slew
  (the tie cells, 25% repair margins), clock slew (the TAP's done
  synchronizer), shift-mode hold (the scan ports) and the structure and
  macros rows are not yet judged. Route run 10's figures stand in
  `signoff/pending`.
- Flat timing across the hierarchy was last run on route run 10's sign-off
  data (hold -47.8 ps at FF). Its shift-mode endpoints that only
  `set_max_delay` bounds (the reset bypass) are now listed apart.
- `make signoff` has not yet been run end to end from a clean checkout: it
  rebuilds both levels and runs two whole sign-off runs, longer than one
  session.
- The slice is about twice the plan's 24,000 cells, and the chip about
  424,000 cells against about 206,000. The reason and the cell count for
  each LANES setting are in the specification, section Size.
- The power virus reaches 44.5% of bank-cycles by chip enable, not every bank
  every cycle. Word reuse caps a gathering slice near 53%. The bank's Liberty
  charges every clock edge, and every bank clock runs in the virus, so SRAM
  power is counted at the accessed figure (design review, row 14).
- Surviving mutants. Top: the ranker's handling of two insertions in
  consecutive cycles, which cannot occur because a candidate takes at least
  16/LANES = 2 cycles. Slice: the test enable of a bank's clock gate
  inverted, which only power shows since the bench may not watch a clock
  inside the design; and lane 0's bin counter not cleared at a start, which
  no sequence the specification allows can reach (runs/slice_route.rst).
- CAPS reads its lane count from a constant in the top's register block,
  which must follow any change of the slice's LANES default.
- The flow's repair stages leave `bist_en` under a false path, so the ECO
  stage repairs its shift-mode hold. The slice's DRC check sampled 55 of 272
  windows.
- Icarus cannot compile the crossbar's variable index on the outer
  dimension of a packed array, so the four-state simulation
  (`scripts/four_state.py`) runs the top's RTL with the slice as Yosys
  elaborates it. It finds every control output known after reset.
- The top's flow scripts repeat parts of the slice's (global route, scan,
  clock tree, GDS, route, ECO), to be shared once the slice is next rebuilt.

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
| `make scan-top cts-top global-route-top route-top eco-top gds-top` | Top back end; `route-top` writes `route.odb`, the ECO stage the hand-off `final.odb` |
| `make check-slice check-channels` | Own checks of utilization, SLVT share, floorplan and channel width |
| `make check-scripts check-channels-bad check-signoff-scripts` | Each own check on a bad input, which must fail |
| `make signoff` | Both levels from a clean checkout to GDS, the sign-off command on each and the own scripts (scan shift, four-state simulation, flat timing, utilization, SLVT share, channels) |
| `make ci` | The continuous-integration run |

A stage reruns only when the content of its inputs changes. `build/` is never
committed; make rebuilds every result from the committed files.

The design is described in `doc/`: the specification with its floorplan,
clocking and derivations, the interface definition of every port and
register, and the design review record. Run records are in `runs/`.
