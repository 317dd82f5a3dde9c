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
runs/hsd_top_place.png, its corridors in runs/hsd_top_corridors.png, and the
slice's IR maps in runs/hsd_slice_ir.png (sign-off run, 0.67%) and
runs/hsd_slice_ir_first.png (before the corridor straps, 2.12%).

## Targets and results

The slice's figures come from its whole sign-off run on commit `c9ba2e1`
(`signoff run signoff/hsd_slice.toml`, ECO 2 database, feed points of the
top's corridor straps), which ends in SIGNOFF PASS and whose figures are in
runs/signoff.csv and runs/slice_route.rst; the slice rebuilt from a clean
build area on commit `efea02e` gave the same figures and again SIGNOFF PASS
(runs/top_route.rst, route run 9). Bench, coverage and mutant
figures of the top come from CI. The top's figures come from its flow runs in
runs/top_route.rst, with estimated parasitics, and name their run in
runs/runs.csv ("hsd_top route 7", commit `1f06497`, and "hsd_top route 8",
commit `eccc58c`, which reran global routing with the reset load of
`m_axis_cand_tvalid` moved before it, and "hsd_top route 9", commit
`6ddceb8`, rebuilt with the slice's routing view). CI passed on a clean
clone of commit `b72e492` (9 steps, 833 s while a 12-thread routing run
shared the machine; 531 s alone on `4b04ffb`). Slack is at SS
(0.63 V, 100 C) with 5% OCV unless stated, and every path through a bank
rests on its typical-only view, so those figures are estimates.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | slack >= 0 at 1.0 ns | slice +29.4 ps routed (sign-off, every mode and corner); top +9.3 ps after the clock tree (route 7 and 9), +2.8 ps with global-route parasitics (route 8), -74.1 ps (route 9, rejected by the stage) | sign-off; "hsd_top route 7", "hsd_top route 8", "hsd_top route 9" |
| Hold at SS, TT and FF | slack >= 0 | slice +9.1 ps at FF routed (sign-off); top +10.0 ps at FF at global route | sign-off; "hsd_top route 8" |
| Clock skew and port registers | 5% or 30 ps of the mean arrival | slice skew 50.2 ps, port registers 30.7 ps (the clocks check passes); top port registers within 30.5 ps at SS after the tree | sign-off; "hsd_top route 7" |
| Uncertainty, port budgets (450, 400, 1,000 ps, JTAG 40%) | as the limits | in every mode's SDC; sdc, constrained and exceptions pass at both levels (top: early run on its global-route database) | sign-off, CI |
| SLVT share per level | at most 28% | slice 0.1% routed; top 0.39% at global route (138 of 35,777 cells) | own check (slice); "hsd_top route 7" |
| Partition utilization | 53% | 50.0% routed | sign-off |
| Channels between partitions | at most 12 um | 11.664 um, spine 11.880 um | top floorplan |
| Signal layers | M1-M6 slice, M1-M7 top | slice M2-M6, nothing above M6; top not detail-routed | runs/slice_route.rst |
| Static IR drop at 1.25 x virus power | 3% per rail, both levels (0.8% for the slice at virus power) | slice 0.67% VDD, 0.56% VSS (ir check passes); top not analysed | sign-off; runs/hsd_slice_ir.png |
| Last bank read to ranked entry | at most 12 cycles | 11 cycles | test=latency |
| Sustained gather rate | at most 1.5 x 16/lanes | 2.031 cycles at 8 lanes (ratio 1.016) | test=workload |
| Input-bound rate with loading | at most 3.0 cycles per candidate | 2.988 | test=workload |
| Power virus bank accesses | every bank every cycle | 44.5% of bank-cycles by chip enable; every bank clock runs | test=virus |
| Power on test=virus | none set | slice 41.9 mW, 23.5 mW of it in the banks | sign-off |
| Memory BIST | passes in simulation on the final netlist | slice gate-level simulation passes every run, BIST included; top not routed | sign-off (gatesim) |
| Scan chains | at most 1,000 flip-flops, every chain shifts | slice 8 chains of 856 or 857 shift on the routed netlist; top 72 chains (61,513 flops) shift on its scan-stage netlist of route run 7 | scripts/scan_shift.py |
| Size | about 206,000 cells, 64 SRAM macros | slice 48,836 placed cells routed, so about 390,700 in the slices and 34,386 at the top after its tree | sign-off; "hsd_top route 7" |
| Testbench mutants | 26 of 30 and 14 of 20 | top 29 of 30 and 20 of 20; slice 29 of 30 and 19 of 20 | CI; sign-off |
| Coverage | 90% of lines and branches | top 100% of lines and 99.8% of branches; slice 99.6% and 99.0% | CI; sign-off |

## Status

The design is not signed off. The RTL is frozen at commit `2ccbf3d`
(specification, section RTL freeze): from here on an RTL change needs a
reason from a report, a review or a failing test. The slice is routed to GDS
with its hand-off views and passes its whole sign-off run. The top has its
scan chains, clock tree and a global route without overflow; route run 8
met setup there (+2.8 ps), and route run 9, rebuilt with the slice's routing
view, misses it by 74.1 ps, so its stage holds detailed routing back. On a
copy of that database the routing view took detailed routing's first pass
to 63 minutes on 12 threads, where route run 8 had not ended it after 4.3
hours on 14. The pass leaves 73,421 violations, nearly all on M2 to M4 in
the cell areas, and most of all in the south band, whose horizontal tracks
the design fills to 60-70% where it is busiest. Detailed routing is the open
step; the stage caps the router at three passes so that a run ends. Every open item is listed in `signoff/pending`
with its figure.

Open items:

- The top's detailed routing, ECO, GDS, IR analysis, gate-level simulation,
  flat timing, scan shift on the final netlist and whole sign-off run. The
  slow first pass of route runs 7 and 8 came from the routed slice
  abstract's 7,500 obstruction rectangles a slice, which each router worker
  over a corridor set up in full; the top now routes against a view of the
  abstract whose obstructions on M2 to M6 are merged into the area it blocks
  anyway (runs/top_route.rst, route run 9).
- The top's global route of route run 9 misses setup by 74.1 ps at SS
  (busy[4]_reg to u_plane_in.head_data through three long band wires), so
  its stage does not write the database that detailed routing reads.
- The south band carries 1,240 crossing nets at x = 560 um (60% of its free
  M2 tracks, 70% of M4, 68% of M6) with no track reserve, and a global route
  with a band reserve did not converge. The band's logic placement or the
  floorplan must give the horizontal wiring room; the 2:1 die and the slice
  height fix the band at 32.94 um. A slice at 53% utilization (160.704 x
  155.520 um) would shrink the 2:1 die to 677.808 x 338.850 um and the band
  to 15.66 um, under the floorplan's 25 um minimum.
- The top's global placement with the column fences diverges once the
  fenced regions finish, and falls back to a snapshot at overflow 0.19.
  Neither a later timing-driven pass nor a smaller density step cured it.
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
