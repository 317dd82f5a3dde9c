# Harmonic-sum detector

The harmonic-sum detector follows the matched-filter stage of a pulsar search
processor. It takes one frequency-acceleration power plane per dispersion
trial over a 256-bit AXI4-Stream input, sums up to 16 harmonics of every
candidate fundamental, normalizes and thresholds the 2-, 4-, 8- and
16-harmonic sums, and returns the 16 best candidates of each pass on a 64-bit
AXI4-Stream output. It is built in ASAP7 for a 1.0 GHz core clock as eight
identical slice partitions (`hsd_slice`, each with eight 256x64 SRAM banks)
under a top level (`hsd_top`), 64 SRAM macros in all.

Version 1.0 is not marked. Its candidate is commit `22c6144`: the release
run built both levels from a clean clone and an empty build folder, `make
signoff` on that commit passed all 18 steps, and both levels end in SIGNOFF
PASS, with the sign-off command's release bars too. Flat timing has since
gained a slew check (commit `bbf42dc`), which finds 66 pins of the slices'
test inputs over the kit's 320 ps slew limit, so the release is held until
they are repaired (Status below; runs/release.rst, "Release 1.0 candidate").

![Top after routing](runs/hsd_top_route.png)

The picture shows the routed top of the release run (712.368 x 356.130 um):
the eight slices as outlines in two rows, the spine between the rows, the
band along the south edge and the M7 corridors (blue) over the south row of
slices. One slice after routing is in runs/hsd_slice_route.png (169.344 x
146.880 um: signal wires on M3 to M6, the four bank columns against the north
edge), an earlier placement of the top in runs/hsd_top_place_r10.png and the
corridors in runs/hsd_top_corridors.png. The IR maps at 1.25 times the virus
power, both rails each, are runs/hsd_slice_ir.png (0.68% VDD and 0.89% VSS
against the slice's 1.0%; the slice has no hot-spot fix, so this is its map
before and after) and, for the top, runs/hsd_top_ir_before.png before the
hot-spot fixes (2.16% VSS in the band's top rows under column 3, against the
top's 2.0%) and runs/hsd_top_ir.png after them (1.86% on both rails, at the
middle points of two slices), both from the release layout.
Timing of every mode and corner from the sign-off runs is in
runs/hsd_slice_timing.txt and runs/hsd_top_timing.txt.

## Targets and results

Both levels are built at the specification's 53% partition utilization.
Every figure below comes from the release run unless a run is named: the
layouts built on commits `8cc8857` (slice) and `a7dfd4e` (top), and `make
signoff` on commit `22c6144`, which kept every stage of both levels by its
content stamp and ran both sign-off runs, flat timing and the project's
scripts, and again on commit `bbf42dc`, whose flat timing also checks slew
(runs/release.rst; "hsd_top release a7dfd4e" in runs/runs.csv). The
bench, gate-level, coverage and mutant figures are those of the two sign-off
runs, on the RTL now in the tree and its final netlists.
Slack is at SS (0.63 V, 100 C) with 5% OCV unless stated, and every
path through a bank rests on its typical-only view, so those figures are
estimates.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | slack >= 0 at 1.0 ns | slice +15.2 ps routed (SIGNOFF PASS, every mode and corner); top +16.4 ps at SS in every mode (release run, `a7dfd4e`) | sign-off; "hsd_top release a7dfd4e eco" |
| Hold at SS, TT and FF | slack >= 0 | slice +8.6 ps routed (SIGNOFF PASS); top: every hold item passes at SS, TT and FF in all modes, +8.6 ps at FF (release run, after 90 hold swaps) | sign-off; "hsd_top release a7dfd4e eco" |
| Clock skew and port registers | 5% or 30 ps of the mean arrival | slice skew 41.7 ps, port registers 27.8 ps (the clocks check passes); top: clk register spread 42.7 ps and port registers 16.5 ps of the mean at SS, every clocks item passes (release run) | sign-off; runs/release.rst |
| Slew, capacitance, fanout | the kit's limits (0.32 ns slew) | slice: passes; top: no pin over the limit, capacitance passes (release run); not met flat: 66 pins of the slices' test inputs over 0.32 ns at SS, worst 2.77 ns (`flat_timing`) | sign-off; scripts/flat_timing.tcl |
| Uncertainty, port budgets (450, 400, 1,000 ps, JTAG 40%) | as the limits | in every mode's SDC; sdc, constrained and exceptions pass at both levels (top: release run) | sign-off, CI |
| SLVT share per level | at most 28% | slice 0.1% routed (60 of 48,745 cells); top 0.5% routed (179 of 36,821 cells, release run) | scripts/check_slvt.tcl |
| Partition utilization | 53%, within 1 point routed | 53.0% routed (release run) | sign-off; scripts/check_utilization.tcl |
| Outline (die area goals) | slice at most 24,993 um2, top at most 260,000 um2 | slice 24,873 um2 (169.344 x 146.880 um); top 253,696 um2 (712.368 x 356.130 um) | sign-off goals; floorplan |
| Channels between partitions | at most 12 um | 11.664 um, spine 11.880 um (release run) | scripts/check_channels.tcl |
| Signal layers | M1-M6 slice, M1-M7 top | slice M2-M6, nothing above M6; top M2-M7, no net above M7, 0 router markers after routing and after the ECO, and the routing check passes (release run) | runs/slice_route.rst; runs/release.rst |
| Static IR drop at 1.25 x virus power | 3% per rail, both levels (0.8% for the slice and 1.6% for the top at virus power) | slice 0.72% VSS and 0.55% VDD at virus power (0.89% and 0.68% at 1.25 times; ir check passes); top 1.49% at virus power (ir check passes, release run; 1.86% at 1.25 times, runs/hsd_top_ir.png); before the hot-spot fixes 1.73% VSS at virus power (2.16% at 1.25 times) in the band's top rows (`make ir-before-top` on the release layout) | sign-off; runs/hsd_slice_ir.png, runs/hsd_top_ir_before.png, runs/hsd_top_ir.png |
| Last bank read to ranked entry | at most 12 cycles | 11 cycles | test=latency |
| Sustained gather rate | at most 1.5 x 16/lanes | 2.031 cycles at 8 lanes (ratio 1.016) | test=workload |
| Input-bound rate with loading | at most 3.0 cycles per candidate | 2.988 | test=workload |
| Power virus bank accesses | every bank every cycle | 70.0% of bank-cycles by chip enable (44.5% before); the cap within the frozen RTL is 79.0%, 75.4% with one slice loading; every bank clock runs | test=virus; specification, Power virus |
| Power on test=virus | none set | slice 50.1 mW on a gathering slice, 22.7 mW of it in the banks (route run 3); die 436.5 mW with each slice at 50.12 mW (release run) | sign-off |
| Memory BIST | passes in simulation on the final netlist | gate-level simulation passes every run, BIST included, from four initial states, on the synthesized and final netlists of both levels (release run: top at `a7dfd4e`, slice) | sign-off (gatesim) |
| Scan chains | at most 1,000 flip-flops and one clock a chain, every chain shifts | slice 8 chains of 856 or 857 on `clk`; top 72 chains (61,513 flops, longest 944; chains 0 to 70 on `clk`, 71 on `axil_clk`), all shifting on the release run's final netlists | scripts/scan_shift.py |
| Size | about 206,000 cells, 64 SRAM macros | slice 48,745 placed cells routed (route run 3), so about 390,000 in the slices, and 36,821 placed at the top routed (release run); the size check passes at both levels (top: 22,471 cells, buffers, ties and the slices aside) | sign-off; "hsd_top release a7dfd4e" |
| Testbench mutants | 26 of 30 and 14 of 20 | top 29 of 30 and 20 of 20 (release run); slice 29 of 30 and 19 of 20 | sign-off; CI |
| Coverage | 90% of lines and branches | top 100% of lines and 99.8% of branches (release run); slice 99.6% and 99.0% | sign-off; CI |

## IR drop maps

At 1.25 times the virus power (the sign-off drop times 1.25), both rails,
from the release layouts. The slice has no hot-spot fix, so its map is the
same before and after (0.89% VSS, 0.68% VDD). The top before its hot-spot
fixes (2.16% VSS in the band's top rows under column 3) and after them
(1.86% on both rails, at the middle points of two slices):

![Slice IR drop](runs/hsd_slice_ir.png)
![Top IR drop before the hot-spot fixes](runs/hsd_top_ir_before.png)
![Top IR drop after the hot-spot fixes](runs/hsd_top_ir.png)

## Status

Both levels pass the sign-off command: SIGNOFF PASS with 28 checks passed at
the slice and 29 at the top on the release run's databases, and with the
release bars 29 and 30 (runs/release.rst, "Release 1.0 candidate"). The
design is not released: the project's flat timing fails on slew (below), so
version 1.0 is not marked. The RTL is frozen at commit `2ccbf3d` and has
changed once since, at `bfe4029` (specification, section RTL freeze): an RTL
change needs a reason from a report, a review or a failing test.

Open rows and weaknesses. `signoff/pending` holds two rows, `flat_timing`
and `virus`, both the project's own: no check of the sign-off command fails
under them.

- Slew at the slices' test inputs (`flat_timing`; design review row 36).
  Flat timing on the release databases (`make signoff` on `bbf42dc`, where
  its six steps fail on this alone) finds 66 pins over the kit's 320 ps
  limit at SS and 50 at FF, in every slice, the worst 2,770 ps at SS at
  `u_slice_0/hold6979/A` behind `scan_in[3]`; the slices' own pins over the
  limit are all test inputs (54 `scan_in`, 8 `test_mode`, 4 `scan_enable`).
  The top's nets reach the slices' pins at the spine over long wires, from
  the scan ports at the east end of the south edge along the band and up the
  corridors on M7, and the wire's resistance sets the slew. The slice is
  timed with ideal input transitions and its view sets no limit on its pins,
  so neither level's sign-off judges them and the top's repair stages never
  buffer these nets. The fix is a 320 ps limit on every input pin of the
  slice's view, so that the top's repair places repeaters in the band and
  the spine, with that input transition in the slice's own constraints; it
  changes the slice's views and so rebuilds the whole top. Setup and hold
  are met flat in every mode.

- The power virus reaches 70.0% of bank-cycles by chip enable, not every
  bank in every cycle. No workload can pass 79.0% within the frozen RTL
  (specification, section Power virus), and the banks' Liberty charges every
  clock edge, so bank power counts every bank as accessed.
- The ECO's second session had no slew to repair in the release run, so its
  routing of the double-spaced clock roots with the changes (`8cc8857`) has
  not run.
- `flow/top/vt_swap.tcl` holds two swap procedures, for setup and for hold,
  of the same structure. The release run's layout was built with them as they
  stand; making them one changes the ECO stage's input, so the next build
  of the top reruns its ECO.
- Repeatability of the top: OpenROAD's `optimize_mirroring`, which the
  scan and tree stages call, tries nets of equal length in the order in
  which they lie in memory, so on one placed database and one thread the
  scan stage mirrored 15,111 to 15,116 cells in 13 runs, and the top does
  not rebuild byte for byte. Without the call the scan and tree stages
  repeated exactly in three runs each, and global route repeated exactly in
  four; the flow keeps the call, since no whole run of the top has been
  made without it (runs/release.rst, Repeatability of the top; design
  review row 35).
- Hot-spot work: the top's fixes (the band's own M6 pair) are a stage of
  their own after the grid stage, and `make ir-before-top` maps the final
  layout less their shapes: 1.73% VSS at virus power before (2.16% at 1.25
  times, in the band's top rows under column 3), 1.49% after. The slice has
  no hot-spot stage: its drop stays within its share (0.89% at 1.25 times
  against 1.0%), and straps over the bank block would take the M5 and M6
  tracks that the crossbar needs.
- The flow scripts that both levels run are shared under `flow/common`; the
  slice rebuilt from synthesis on them reproduces route run 3 and its SIGNOFF
  PASS, and the release run built the top on them. The top's tree stage and
  its ECO share their clock-tree procedures (flow/top/clock_tree.tcl);
  `duplicates` still pairs their two tap-balancing loops by shape, since the
  tree stage estimates parasitics in each round and the ECO keeps the routed
  ones.
- `make SLICE_VIEWS=provisional global-route-top` stops at the floorplan
  (a scan corridor overlaps its column corridor on the provisional outline),
  so the top can be built only on the slice's own views.
- `make handoff` builds all 27 views of both levels from the release
  databases into `build/handoff` with a manifest and reads every SDC back
  (runs/release.rst). The top's own Liberty is the plain model without OCV in
  its check arcs.
- The slice is about twice the plan's 24,000 cells, and the chip about
  425,000 cells against about 206,000 (specification, section Size).
- Surviving mutants. Top: the ranker's handling of two insertions in
  consecutive cycles, which cannot occur because a candidate takes at least
  16/LANES = 2 cycles. Slice: the test enable of a bank's clock gate
  inverted, which only power shows since the bench may not watch a clock
  inside the design; and lane 0's bin counter not cleared at a start, which
  no sequence the specification allows can reach (runs/slice_route.rst).
- CAPS reads its lane count from a constant in the top's register block,
  which must follow any change of the slice's LANES default.
- The flow's repair stages leave `bist_en` under a false path, so the ECO
  stage repairs its shift-mode hold.
- The DRC check runs the deck on sampled windows: 51 of the slice's 255 and
  519 of the top's 2,592. Markers of the rules that the kit's stock blocks
  break too are counted but not judged (17,632 at the slice, 720,753 at the
  top).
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
| `make synth-top floorplan-top place-top` | Top stages under `build/hsd_top/`; `floorplan-top` runs the floorplan, the grid stage (`pdn.odb`, the regular grid) and the hot-spot stage (`hotspot.odb`, the grid with its hot-spot fixes, whose shapes go to `hotspot_shapes.txt`) |
| `make scan-top cts-top global-route-top route-top eco-top gds-top` | Top back end; `route-top` writes `route.odb`, the ECO stage the hand-off `final.odb` |
| `make ir-image-top ir-before-top` | The top's IR maps at 1.25 times the virus power: from the last sign-off run, and before the hot-spot fixes (the final layout less their shapes, through the sign-off command's power and IR checks alone) |
| `make check-slice check-channels` | Own checks of utilization, SLVT share, floorplan and channel width |
| `make check-scripts check-channels-bad check-signoff-scripts` | Each own check on a bad input, which must fail |
| `make signoff` | Both levels from a clean checkout to GDS, the sign-off command on each and the own scripts (scan shift, four-state simulation, flat timing, utilization, SLVT share, channels) |
| `make handoff` | Every hand-off view of both levels into `build/handoff`, with a manifest |
| `make ci` | The continuous-integration run |

A stage reruns only when the content of its inputs changes, or when its last
run did not finish; make prints for each stage whether it is kept or reruns,
and why. `build/` is never committed; make rebuilds every result from the
committed files.

`make signoff` resumes in the same way: each step keeps its last result while
the stamp of its inputs (its files, the rules, `signoff/pending` and the
sign-off command's version) is unchanged, and a step that was cut short runs
again. The level runs take their cores from `SLICE_SIGNOFF_JOBS` and
`TOP_SIGNOFF_JOBS` (8 each by default) and extra flags of the sign-off command
from `SLICE_SIGNOFF_FLAGS` and `TOP_SIGNOFF_FLAGS`, for example `--record`.
Run it with `make -j2 signoff` to build the top beside the slice's sign-off.

The design is described in `doc/`: the specification with its floorplan,
clocking and derivations, the interface definition of every port and
register, and the design review record. Run records are in `runs/`.
