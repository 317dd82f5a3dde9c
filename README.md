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
(route run 10: the slices as outlines, the M7 corridors over the south row,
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
figures of the top come from CI. The routed top's figures come from route
run 10 (commit `0b3134d`, runs/top_route.rst and "hsd_top route 10" in
runs/runs.csv): its flow stages, and its whole sign-off run
(`signoff run signoff/hsd_top.toml -j 10`, runs/top_signoff.txt), and flat
timing on that run's data.
CI passed on a clean clone of commit `0b3134d` (9 steps, 532 s). Slack is at
SS (0.63 V, 100 C) with 5% OCV unless stated, and every path through a bank
rests on its typical-only view, so those figures are estimates.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | slack >= 0 at 1.0 ns | slice +29.4 ps routed (sign-off, every mode and corner); top -9.7 ps routed (sign-off, func and bist; 22 endpoints on the band's merge tree), +4.6 ps at global route; flat -9.7 ps | sign-off; "hsd_top route 10"; flat timing |
| Hold at SS, TT and FF | slack >= 0 | slice +9.1 ps at FF routed (sign-off); top -35.0 ps at FF, -21.3 ps at TT routed (column 3 slices to the spine), -163.1 ps in shift mode at SS (scan_in[71]); flat -47.8 ps at FF | sign-off; flat timing |
| Clock skew and port registers | 5% or 30 ps of the mean arrival | slice skew 50.2 ps, port registers 30.7 ps (the clocks check passes); top port registers within 30.5 ps at SS after the tree | sign-off; "hsd_top route 7" |
| Uncertainty, port budgets (450, 400, 1,000 ps, JTAG 40%) | as the limits | in every mode's SDC; sdc, constrained and exceptions pass at both levels (top: early run on its global-route database) | sign-off, CI |
| SLVT share per level | at most 28% | slice 0.1% routed; top 0.6% routed (221 of 34,724 cells) | scripts/check_slvt.tcl; "hsd_top route 10" |
| Partition utilization | 53% | 50.0% routed | sign-off |
| Channels between partitions | at most 12 um | 11.664 um, spine 11.880 um (routed top) | scripts/check_channels.tcl, "hsd_top route 10" |
| Signal layers | M1-M6 slice, M1-M7 top | slice M2-M6, nothing above M6; top M2-M7, M7 over the south row only in the corridors, 2,827 router violations left | runs/slice_route.rst; runs/top_route.rst |
| Static IR drop at 1.25 x virus power | 3% per rail, both levels (0.8% for the slice at virus power) | slice 0.67% VDD, 0.56% VSS (ir check passes); top VDD 57.77% worst, 0.45% average, on the band's top rail, which has no via to the grid; VSS 2.02% worst, inside slice 2 (the ir check fails both) | sign-off; runs/hsd_slice_ir.png, runs/hsd_top_ir.png |
| Last bank read to ranked entry | at most 12 cycles | 11 cycles | test=latency |
| Sustained gather rate | at most 1.5 x 16/lanes | 2.031 cycles at 8 lanes (ratio 1.016) | test=workload |
| Input-bound rate with loading | at most 3.0 cycles per candidate | 2.988 | test=workload |
| Power virus bank accesses | every bank every cycle | 44.5% of bank-cycles by chip enable; every bank clock runs | test=virus |
| Power on test=virus | none set | slice 41.9 mW, 23.5 mW of it in the banks; die 371.7 mW (route run 10) | sign-off |
| Memory BIST | passes in simulation on the final netlist | gate-level simulation passes every run, BIST included, at both levels (top: route run 10's final netlist) | sign-off (gatesim) |
| Scan chains | at most 1,000 flip-flops, every chain shifts | slice 8 chains of 856 or 857 shift on the routed netlist; top 72 chains (61,513 flops, longest 944) shift on its final netlist of route run 10 | scripts/scan_shift.py |
| Size | about 206,000 cells, 64 SRAM macros | slice 48,836 placed cells routed, so about 390,700 in the slices and 34,724 at the routed top (the size check passes at both levels) | sign-off; "hsd_top route 10" |
| Testbench mutants | 26 of 30 and 14 of 20 | top 29 of 30 and 20 of 20; slice 29 of 30 and 19 of 20 | CI; sign-off |
| Coverage | 90% of lines and branches | top 100% of lines and 99.8% of branches; slice 99.6% and 99.0% | CI; sign-off |

## Status

The design is not signed off. The RTL is frozen at commit `2ccbf3d`
(specification, section RTL freeze): from here on an RTL change needs a
reason from a report, a review or a failing test. The slice is routed to GDS
with its hand-off views and passes its whole sign-off run. Route run 10
(commits `da3570e` and `0b3134d`) took the top through every stage for the
first time: a die of 746.928 x 373.410 um whose south band (50.22 um) is
sized for its horizontal wiring, placement, scan, clock tree, global route
(overflow 0, +4.6 ps setup at SS, +10.0 ps hold at FF), detailed routing in
four capped passes (1 h 58 min on 14 threads, 2,827 violations left), the
ECO stage and GDS, and a whole sign-off run of `signoff/hsd_top.toml` in every
mode and corner (runs/top_route.rst, route run 10). That run ends in SIGNOFF
FAIL: its failed checks failed only on stale pending rows, now removed, and
ten checks stay open (structure, macros, routing, ir, drc, lvs, slack,
clocks, electrical, record), each listed in `signoff/pending` with its
figure.

Open items:

- The top's routing leaves 2,827 violations, nearly all in the upper 20 um
  of the band within 10 um of the column feet's fence edges, where the
  legalizer packs cells to 65-84% of the area; the GDS then has 300 shorts
  (lvs) and breaks 11 rules of the deck there (drc, 570 of 2,850 windows). The fix is in the placement
  there (fence edges, padding or a density limit), not yet run.
- Routed top timing: setup -9.7 ps at SS on the band's merge tree; hold
  -35.0 ps at FF from the slices of column 3 to the spine registers above
  them; shift-mode hold -163.1 ps at SS from scan_in[71]; slew over the
  limit at 734 pins (the trst_n net, the column buses through the
  corridors). The ECO list is empty: every repair reruns detailed routing
  over the whole die (about 2 hours now).
- Flat timing across the hierarchy fails in every mode (the same misses,
  hold -47.8 ps at FF) and finds 5 unconstrained endpoints in shift mode.
- `flow/top/route.tcl` says three passes, but `-droute_end_iter 3` runs four
  (iterations 0 to 3); the comment changes with the stage's next run.
- The top's IR drop: the upper VDD rail of the band's top row (y = 49.14 um)
  has no via to the grid, since the band's M5 straps end at 48.62 um, so it
  reads 57.77% drop (runs/hsd_top_ir.png, before any fix).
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
| `make scan-top cts-top global-route-top route-top eco-top gds-top` | Top back end; `route-top` writes `route.odb`, the ECO stage the hand-off `final.odb` (detailed routing does not yet complete) |
| `make check-slice check-channels` | Own checks of utilization, SLVT share, floorplan and channel width |
| `make check-scripts check-channels-bad check-signoff-scripts` | Each own check on a bad input, which must fail |
| `make signoff` | Both levels from a clean checkout to GDS, the sign-off command on each and the own scripts (scan shift, four-state simulation, flat timing, utilization, SLVT share, channels) |
| `make ci` | The continuous-integration run |

A stage reruns only when the content of its inputs changes. `build/` is never
committed; make rebuilds every result from the committed files.

The design is described in `doc/`: the specification with its floorplan,
clocking and derivations, the interface definition of every port and
register, and the design review record. Run records are in `runs/`.
