Release run
===========

The release run is ``make signoff`` on a clean clone of the repository with an
empty build folder of its own, run as ``make -j2 signoff TOP_SIGNOFF_JOBS=10
TOP_SIGNOFF_FLAGS=--record SLICE_SIGNOFF_JOBS=6 SLICE_SIGNOFF_FLAGS=--record``.
It takes longer than one session, so it was resumed from the same build
folder after each cut; each stage printed whether it was kept or reran, and
a stage was kept only when the content of its inputs equalled that of the
commit it was resumed on.

Course of the run
-----------------

============ ============= ===================================================
Resumed on   Cut or ended   What ran
============ ============= ===================================================
``e8e1a09``  by hand        the slice from synthesis to its views (every stage
                            reran: empty folder)
``56486be``  by hand        slice kept; slice sign-off SIGNOFF PASS hsd_slice;
                            the top from synthesis to detailed routing at 4
                            threads
``2fa57b5``  session end    slice and slice sign-off kept; the top from
                            synthesis on one thread (its scripts changed) to
                            its tree stage, cut while the tree was built
``c03552e``  by hand        tree stage again ("inputs unchanged but its last
                            run did not finish"), global route, route, ECO
                            (992 router markers, see below), GDS; the top's
                            sign-off was stopped since it ran on that layout
``d06f2ba``  by hand        every stage kept up to the top's route; the ECO
                            reran with the fix below and ended with 727
                            router markers; the run was stopped before GDS
``e5fce91``  ended          every stage kept up to the top's route; the ECO
                            routed the whole top again (0 markers), then GDS,
                            the top's sign-off (SIGNOFF FAIL: routing, drc,
                            lvs, slack; electrical open), flat timing (FF hold
                            -2.3 ps in every mode) and the other steps (14 of
                            18 passed)
``9a19b30``  out of memory  every stage kept up to the top's route; the ECO
                            in three sessions (see below); its second
                            session's router was killed out of memory (49 GB)
                            in its stubborn-tiles passes, so the stage left
                            no layout
``6b2b934``  by hand        new machine, empty folder: the slice to its views
                            and SIGNOFF PASS hsd_slice; the top from synthesis
                            to its tree stage, stopped at global routing by a
                            move that named a synthesized instance
``a7dfd4e``  ended          every stage kept up to the top's tree; global
                            route, route, the ECO in three sessions (0
                            markers), GDS, the top's sign-off (only the
                            electrical check's stale pending row failed) and
                            the other steps
``22c6144``  ended          every stage of both levels kept; both sign-off
                            runs (SIGNOFF PASS at both levels), flat timing
                            and the project's scripts reran: 18 of 18 steps
                            passed. Then ``make handoff``, ``make
                            ir-before-top`` and the sign-off command with its
                            release bars at both levels (SIGNOFF PASS)
============ ============= ===================================================

The slice's stages rebuilt to the working build's databases and views byte
for byte (``synth.v`` to ``final.odb`` and the views), and its sign-off run
ended in SIGNOFF PASS hsd_slice with 27 checks passed; the lock check reads
N/A in a clone outside the project folder, since the locked limits it
compares against are not there (CI runs it on every change).

Stage times of the top, one thread but for the detailed router (14 threads),
from ``build/hsd_top/logs/runtimes.txt``:

============================== ==========
Stage                          Wall time
============================== ==========
synthesis                      10 s
floorplan                      5 s
grid                           184 s
hot-spot fixes                 210 s
placement                      200 s
scan                           15 s
clock tree                     428 s
global route                   503 s
detailed route                 4,369 s
ECO (first, 992 markers)       4,839 s
GDS (of that layout)           21 s
ECO (second, 727 markers)      4,766 s
ECO (third, whole top routed)  4,525 s
GDS (of that layout)           21 s
============================== ==========

The top's sign-off run of the third ECO's layout (10 jobs) took 69 minutes
(16:16 to 17:25), bounded by its routing check (4,133 s); clocks and the
constraint checks took 3,323 s, drc 2,841 s, ir 2,351 s and lvs 954 s.

The slice's stages (6 threads): synthesis 25 s, floorplan 4 s, grid 27 s,
global placement 93 s, placement 109 s, scan 25 s, tree 146 s, global route
163 s, route 2,442 s, ECO 1,441 s, GDS 9 s, views 229 s.

Route of the release's top
--------------------------

The tree stage built 36,056 cells (without slices and taps), and global
route had no overflow, with setup +39.2 ps at SS and hold +10.0 ps at FF
after repair (-70.9 and -9.9 ps before). Detailed routing ended with 0
markers and 0 antenna nets, 36,593 cells; on the router's own extraction
setup +7.0 ps at SS, hold +8.2 ps at SS and -33.7 ps at FF, the clk register
spread 123.1 ps at SS (route run 15: 103.7 ps) and the port registers 51.1 ps
from the mean.

First ECO of the release
------------------------

The ECO balanced the taps on the routed parasitics (30 clock buffers, the
register spread 58.1 ps and the port registers 30.1 ps at SS), strengthened
113 corridor drivers and repaired setup and hold; after its routing, setup
read +16.0 ps at SS and hold +6.6 ps at FF. But its router stopped at its
23rd pass with 992 markers (661 shorts, mostly on M6 and M2, most at x = 500
to 650 um in the band), where route run 15's second ECO had routed clean.

Cause: the corridor-drive step measured each corridor net's worst slew over
all its pins, the slices' input pins included. The slice's Liberty view sets
no slew limit on its pins, so sign-off judges none there; but the scan
inputs' climbs to the slices read 0.8 to 1.9 ns at those pins (1.9 ns at
``u_slice_4/scan_in[7]``: 112 fF behind 11.0 kOhm of wire, which no driver
size changes). The step took their input buffers along the south edge from
BUFx3 and BUFx5 to BUFx24 in three rounds, and the router could not wire the
larger cells among the plane inputs there. The step that route run 15's
second ECO ran judged the same nets below the limit; the committed step,
with its head buffer and rounds, had not run in a whole ECO before.

Fix (commit ``d06f2ba``): the step judges a net on its cell pins only. On
the release's routed database it then finds 37 of 1,967 corridor nets over
its threshold of 288 ps, and 36 on route run 15's, against 113 drivers
changed before.

Second ECO of the release
-------------------------

With the fix the ECO strengthened 45 corridor drivers, one of them through a
head buffer, balanced the taps with 30 clock buffers, inserted 249 hold
buffers and routed 638 nets again (332 cells new or resized; route run 15's
second ECO: 348 cells, 684 nets, 244 hold buffers). On the extracted result
setup reads +18.1 ps at SS and hold +6.3 ps at FF. Its router again did not
converge: 1,967 markers after the first pass, 708 after the second and 703
from the third to the 23rd, where it stops, leaving 727 (430 shorts, 256 on
M2, 153 on M4). Route run 15's second ECO went from 1,741 to 0 in seven
passes. The markers lie along the band's rows (y below 50 um) at many
places, beside scan flops, hold buffers and the column buffers: of the 727,
48 touch a BUFx16f or BUFx24, 197 no cell. The cause is not found. One
difference stands out: in both of the release's ECOs the router's first two
starts stopped on pins without an access point (DRT-1231, the scan-enable
pins ``u_spine_0/cfg_data_out[8]_reg/SE`` and
``u_spine_1/perf_access_out[1]_reg/SE``), the stage took those nets' wires
off and started the router a third time, while route run 15's ECO routed on
its first start. A trial of the ECO on the same routed database with one free site on
either side of each of its 332 new or resized cells stopped on the same pin
at its first start, and its router went from 1,820 markers to 671 and
stayed there (passes 2 to 4 when this was written), so neither the stop nor
the stall comes from new cells abutting others; the stop
more likely comes from the release's routed wires around it, which the ECO
keeps. Whether the stopped
starts leave the router worse off, or the band is too full for this ECO, is
the next thing to settle; the run was stopped there, and the release is not
finished.

Third ECO of the release
------------------------

Commit ``e5fce91`` took every wire off after the ECO's changes and routed the
whole top from the guides, as the route stage does. The ECO's repairs were
the second ECO's, cell for cell (45 corridor drivers, 249 hold buffers, 332
cells new or resized, 638 nets), since its steps on one thread repeat. This
time no start stopped on a pin without access, and the router went from
28,660 markers after its first pass to 0 at its 20th (the route stage:
29,124 to 0 in 20), in 4,525 s for the whole stage. After routing, setup read
+3.2 ps at SS, which 11 swaps to SL took to +17.5 ps, and hold -2.3 ps at FF.

Its sign-off run ended in SIGNOFF FAIL hsd_top, 24 checks passed:

=========== ============================================================
Check       What it found
=========== ============================================================
routing     26,995 minimum-area markers on M2, 6,100 on M4, 2,841 on M3,
            2,190 on M5, 867 on M6; 3,909 corner spacings on M3, 1,704 on
            M4, 623 on M2, 349 on M5; nearly all in the band (y below
            50 um, x 225 to 650 um)
drc         23,678 V1.M2.EN.2 (via enclosure), 3,171 M3.S.6 and 599 M2.S.6
            (corner spacing), 10 V1.S.3, 4 M4.S.2, 1 M2.S.2; gds/wires: 7
            wires of the database missing from the GDS, on M2
lvs         the same 7 wires; 0 shorts, 0 opens
slack       hold -2.3 ps at FF in func, bist and shift,
            ``u_slice_merge.gen_node[0].u_node.out_data[40]_reg/QN`` to
            ``u_plane_in.head_data[138]_reg/SI``; 4 of 15,834 endpoints
electrical  27 pins over 0.32 ns at SS, worst ``scan_enable_69_22/A`` at
            0.559 ns; 25 of them are loads of ``scan_enable_69_net``
=========== ============================================================

Flat timing agreed with the top's own figure: hold -2.3 ps at FF in each
mode, setup met (func +264.7 ps at FF; SS passed). Channels, SLVT share,
scan shift through all 72 chains and the four-state run passed.

Cause of the routing and drc markers: the ECO's threshold-voltage swaps wrote
the layout a second time after extraction, and extraction drops the
detailed router's patches from the database in memory. The final DEF holds
678 patch rectangles, against 66,665 in a DEF written from route.odb; the
markers are the missing patches' minimum areas and via enclosures. The
detailed router, started on the written database in a trial, read 1.3
million markers. Route run 15's ECO wrote its layout only before
extraction.

Cause of the slew and hold misses: the ECO's repairs judged the route stage's
wires, which its routing then replaced. ``scan_enable_69_net`` (driver at
549.8, 45.6 um; 38 loads in the band within 20 um of it, 3 at the spine at
y = 200 um) read 299.5 ps there after the corridor step made its driver
BUFx24, and 559 ps on the new wires; ``span_res_valid[1]`` read 442.7 ps at
``u_base_0/_1469_/B``.

A trial of a second repair round on that layout (not in the run) found the
driver of ``scan_enable_69_net`` already strongest and gave it a buffer at
the corridor's head, with 10 cells in all and 19 nets to route. A trial of
hold swaps on it took FF hold from -2.3 to +6.2 ps with 163 cells one
threshold voltage slower, setup at SS staying +17.5 ps; the first round of
that trial swapped no flop, since the flow bars new scan flops (SDF*) from
repair, and the slower variant of a flop that stands already is now allowed.

Fix (commit ``9a19b30``): the ECO runs in three sessions, and none writes its
layout after it has extracted (flow/top/eco_session.tcl). The first repairs
on the route stage's wires, routes the whole top from its guides, writes the
layout and extracts. The second reads that layout and its parasitics, and
where slew is over the limit repairs and drives the corridor nets again,
takes the guides off every other net, since the router lays every net that
has guides afresh (track assignment laid 169,188 and 131,584 wires with
guides on every net, 229 and 178 with guides on 19), routes only the
changes, writes and extracts. The third swaps threshold voltages for setup
and then for hold, writes the layout without extracting, and reports.

ECO in three sessions (commit ``9a19b30``)
-----------------------------------------

The first session repeated the third ECO's work exactly: the same 332 cells
and 638 nets, the router's markers pass for pass (28,660, 8,674, ... 0), and
setup +3.2 ps at SS, hold -2.3 ps at FF and 27 slew violations after
routing. Its layout was written before extraction.

The second session found the 27 pins over the limit and made the changes
that the trial had made: six corridor drivers one size up, a head buffer for
``scan_enable_69_net`` and one for ``u_base_0/net22022``, 10 cells and 19 nets
in all. With guides on those 19 nets only, the router's first pass left 418
markers and its next ones 83, 84, 63 and 63. Of the 63, 61 are M1 and M2
spacings between the clock trees' root nets (``clknet_0_*``, routed at
double spacing) and the rails or their neighbours, and none lies on a net
that the session changed: the first session's router had finished with 0
markers on the same wires. So the router reads a net that keeps its wires
but has no guides with its double spacing at places where, routing it, it
had accepted the wire; whether sign-off's routing check sees those places is
for a sign-off run to show. The router then went into its stubborn-tiles
passes on the 63 markers, whose workers grew until the kernel killed the
process at 49 GB of memory (make: error 137), so the ECO stage left no
layout and the run stopped there. The second session needs a router that
can settle the markers on nets that it did not change, or leaves those nets
their guides, and fewer threads or passes in its last passes.

The slew at the slices' scan inputs is real and is open: no check of either
level sees it, since the slice is timed with ideal input transitions and its
view carries no limit (doc/design_review.rst, row 36).

Repeatability of the top
------------------------

The release's placement is byte for byte the one that the earlier try of
this run made on 4 threads, but its scan stage, on one thread, mirrored
15,112 cells where two trial runs on the same placed database had mirrored
15,116. The cause lies in OpenROAD's ``optimize_mirroring``, which both the
scan and the tree stage call after legalizing: it sorts the nets by their
half-perimeter with an unstable sort, after reading them out of a hash map
keyed by each net's address, so nets of equal length are tried in the
order in which they lie in memory, and which cells it flips follows that
order. Runs of the scan stage on the release's placed database, one thread
each:

========================================= ====== ==========================
Scan stage on one placed database         Runs   Cells mirrored
========================================= ====== ==========================
as the flow runs it                       13     15,111 (2), 15,112 (1),
                                                 15,113 (3), 15,116 (7)
without address randomization             6      15,116 (6)
                                                 (``setarch -R``)
without ``optimize_mirroring``            3      none; three identical
                                                 databases
========================================= ====== ==========================

Without address randomization the tree stage, run twice in a row on the
release's scan database, still gave two databases (17,751 cells mirrored
both times, half-perimeter 885,937.3 and 885,937.1 um), so that alone does
not make the stages repeat. Without ``optimize_mirroring`` the tree stage,
run three times on one scan database (two side by side, one after), gave
three identical databases; its legalized half-perimeter is 891,036.6 um,
against 885,937 um after mirroring (0.6% longer). Global routing, run three
times more on the release's tree database (on one thread, with and without
address randomization), gave the release's own global-route database byte
for byte each time. The detailed router (14 threads) and the ECO were not
run twice.

The flow keeps ``optimize_mirroring``, so a rebuild of the
top from this commit builds its own tree and routes, and its figures differ
from this run's by the spread above. Leaving the call out of the top's scan
and tree stages is the remedy the trials support; it is not in this release,
since no whole run of the top has had it.


Release run on a new machine (commit ``a7dfd4e``)
-------------------------------------------------

The build machine was replaced, so the run started again from a clean clone
and an empty build folder, on commit ``8cc8857`` for the slice and
``a7dfd4e`` for the top. The top's RTL had changed at ``bfe4029`` (a pass
stays queued until its trailer has left ``m_axis_cand``), so the top was
built anew from synthesis.

The first start stopped at the top's global routing: ``no pin _25126_/B``.
The moves before global routing named the port gates of
``m_axis_cand_tvalid`` and ``s_axis_plane_tready`` by their synthesized
names, which the RTL change had shifted. Commit ``a7dfd4e`` finds each gate
behind its port's output buffers and moves its input by signal, and the run
was started again on it; every earlier stage was kept.

The slice rebuilt to the figures of the earlier release run, and its sign-off
run ended in SIGNOFF PASS hsd_slice with 28 checks passed (setup +15.2 ps,
hold +8.6 ps). Its utilization read 53.0% against 53% +/- 1 point and its 8
chains (856 and 857 flip-flops, all on ``clk``) shifted.

Stage times of the top: synthesis 17 s, floorplan 8 s, grid 226 s, hot-spot
fixes 295 s, placement 332 s, scan 26 s, clock tree 566 s, global route
941 s, detailed route 5,095 s, ECO 4,898 s (first session), 50 s (second)
and 140 s (third), GDS 22 s. The top's sign-off run took about 40 minutes.

======================== ========== ========== ========== ===========
Stage                    Setup SS   Hold SS    Hold FF    Markers
======================== ========== ========== ========== ===========
Global route, repaired   +43.7 ps   +23.2 ps   +10.0 ps   0 overflow
Detailed route           -7.7 ps    -11.9 ps   -42.3 ps   0
ECO, after routing       +16.4 ps   +14.4 ps   +6.9 ps    0
ECO, after hold swaps    +16.4 ps   +16.5 ps   +9.6 ps    0
======================== ========== ========== ========== ===========

The ECO's first session strengthened 38 corridor drivers and changed 361
cells, routed the whole top from its guides (25,663 markers after the first
pass, 0 at the end) and left no pin over the slew limit, so the second
session had nothing to repair and did not route; its handling of the clock
roots at double spacing (commit ``8cc8857``) has not yet run. The third
session swapped 90 cells one threshold voltage slower for hold and none for
setup. The clk register spread came from 107.6 to 42.7 ps at SS and the clk
port registers to 16.5 ps of the mean.

The top's sign-off run ended in SIGNOFF FAIL hsd_top with 28 checks passed.
The one failing item is the electrical check's pending item: nothing fails
under the pending row ``hsd_top:electrical`` any more, and the command asks
for the row to be removed, which is done. Setup +16.4 ps at SS and hold
+8.6 ps at FF in every mode, routing and DRC with no error beyond a stock
block's, LVS, IR drop 1.49% (10.43 mV) at virus power against the top's
1.6%, power 436.5 mW. Channels (11.664 um), SLVT share (0.5%, 179 of 36,821
cells) and scan shift through all 72 chains (the longest 944 flip-flops,
chains 0 to 70 on ``clk`` and chain 71 on ``axil_clk``) passed on the same
databases.

On the RTL at ``a7dfd4e``, the top's sign-off run passed its bench (12 runs),
gate-level simulation (the 12 runs from four initial states on the
synthesized and the final netlist), coverage (100% of lines, 99.8% of
branches, against 90%) and mutants (29 of 30 caught, 20 of 20 on control
logic). The slice's sign-off run passed the same checks: coverage 99.6% of
lines and 99.0% of branches, mutants 29 of 30 and 19 of 20 on control logic.
The IR map of the top at 1.25 times the virus power (runs/hsd_top_ir.png)
comes from this sign-off run's voltages: 1.86% on both rails.


Release 1.0 candidate (commit ``22c6144``)
------------------------------------------

Between ``a7dfd4e``, on which the top was built, and ``22c6144`` only the
documents, the run records and ``signoff/pending`` (the electrical row
removed) changed. ``make signoff`` on ``22c6144``, in the same build folder,
therefore kept every stage of both levels by its content stamp and reran only
the steps whose stamp holds ``signoff/pending``: both sign-off runs, the
own scripts and flat timing. Its last lines:

.. code-block:: text

   SIGNOFF PASS hsd_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hsd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: every level and script passed

All 18 steps passed: both builds, both sign-off runs, utilization, SLVT share
at both levels, channels, scan shift at both levels, the four-state
simulation, flat timing in the six mode and corner steps and the own checks on
their bad inputs. The top's sign-off run took 42 minutes at 10 jobs.
``record`` is not applicable because the run wrote its 22 figures to
runs/signoff.csv, where they equal those of the run on ``a7dfd4e``.

The sign-off command was then run with its release bars on the same
databases and commit, one run a level in an output folder of its own
(``signoff run signoff/NAME.toml --release``, 5 jobs for the slice and 10
for the top, side by side; 45 minutes for the top). With the release bars the
record check compares the figures with runs/signoff.csv instead of writing
them, and both runs end in SIGNOFF PASS:

.. code-block:: text

   SIGNOFF PASS hsd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hsd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

runs/release_signoff.txt holds both runs' check lines. The not-applicable
checks: ``frozen`` (no frozen layers are declared),
``antenna`` (the kit has no antenna rules), ``rebuilt`` (no view is
committed), ``faults`` (no project fault is listed) and, at the slice,
``levels`` (it holds no partition).

Timing in every mode and corner at both levels, with the worst path of each,
is in runs/hsd_slice_timing.txt and runs/hsd_top_timing.txt (written from the
two reports by ``scripts/timing_table.py``). Flat timing of the top with all
eight slices' netlists and parasitics (``scripts/flat_timing.tcl``, one run a
mode and corner):

=====  ======  ==========  =========  ===========================================================
Mode   Corner  Setup (ps)  Hold (ps)  Worst hold path
=====  ======  ==========  =========  ===========================================================
func   SS      +16.4       +1.8       ``s_axis_plane_tdata[0]`` to ``u_plane_in`` skid register
func   FF      +275.2      +4.7       ``s_axis_plane_tdata[36]`` to ``u_plane_in`` skid register
bist   SS      +16.4       +1.8       as func
bist   FF      +275.2      +4.7       as func
shift  SS      +1636.2     +3.8       ``s_axis_plane_tdata[0]`` to ``u_plane_in`` skid register
shift  FF      +1797.5     +5.3       ``s_axis_plane_tdata[36]`` to ``u_plane_in`` skid register
=====  ======  ==========  =========  ===========================================================

The worst setup path flat is the top's own (``u_slice_merge`` node 0 to node
4 at SS, ``s_axis_plane_tdata[232]`` into ``u_plane_in`` at FF), as in the
sign-off run. Every driver is annotated and every endpoint constrained. The
worst hold is at the plane input's skid registers. At FF it is 3.9 ps below
the sign-off run's figure for the same port (+8.6 ps). The clock reference
of the port budget lands 4.0 ps earlier in the flat path (at a register of
``u_slice_5``, 544.7 ps) than in the sign-off run's (at
``u_plane_in.head_data[22]_reg``, 548.7 ps), which accounts for the
difference; both pass.

IR maps at 1.25 times the virus power (the sign-off drop times 1.25; static
drop is linear in current):

================= ======== =========== ================================================
Map               Rail     Worst drop  Where, and what stands there
================= ======== =========== ================================================
Slice             VSS      0.89%       (50.6, 124.2) um, at logic cell ``_1189_``
                  VDD      0.68%       (65.3, 140.7) um, at clock leaf buffer
                                       ``clkbuf_leaf_195_clk``; the slice has no
                                       hot-spot fix, so this map is before and
                                       after (runs/hsd_slice_ir.png)
Top before the    VSS      2.16%       (441.7, 47.8) um, the band's top rows under
hot-spot fixes    VDD      1.87%       column 3: band logic (``u_base_3``) and the
                                       band's clock leaf buffers
Top after them    VSS      1.86%       (265.7, 123.1) um in ``u_slice_1`` and
                  VDD      1.86%       (265.7, 282.6) um in ``u_slice_5``, the
                                       middle points of two slices
================= ======== =========== ================================================

The map before the fixes comes from ``make ir-before-top`` on the release
layout: the final database less the 655 supply shapes of the hot-spot fixes,
with the 127 regular straps put back, through the sign-off command's power
and IR checks alone. Its VSS drop at virus power is 1.73%, over the top's
1.6%, which the fixes bring to 1.49%.

``make handoff`` built all 27 views of both levels from the release
databases into ``build/handoff`` with its manifest (13.5 minutes), and read
every SDC back with the hand-off netlist, parasitics and Liberty at each
corner: top setup +16.4 ps at SS and hold +8.5 ps at FF; slice setup
+15.3 ps at SS and hold +8.6 ps at FF. The views that rest on the bank's
typical-only view are marked as estimates in the manifest.

Flat timing was then given a slew check: it counts every pin over its
Liberty slew limit across the hierarchy, which neither level's sign-off sees
at the slices' pins (commit ``bbf42dc``; design review row 36). ``make
signoff`` on ``bbf42dc``, in the same build folder, kept every stage and
reran every step, since its rules changed. Both sign-off runs again ended in
SIGNOFF PASS (28 and 29 checks passed), and the six flat timing steps failed
on slew alone, with setup and hold as in the table above:

.. code-block:: text

   flat_timing: FAIL func_ss: 66 pins over their slew limit, worst u_slice_0/hold6979/A at 2770.5 ps against 320.0 ps
   flat_timing: FAIL func_ff: 50 pins over their slew limit, worst u_slice_0/hold6979/A at 2659.9 ps against 320.0 ps
   signoff: 6 of 18 steps failed

bist and shift give the same counts at each corner, and the pins lie in
all eight slices. A probe of the slices' own input pins on the same
databases (OpenSTA on the top's sign-off netlist and parasitics, shift mode
at SS) found 66 of them over 320 ps, all test inputs: 54 ``scan_in``, 8
``test_mode`` and 4 ``scan_enable``, the worst 2,770 ps at
``u_slice_0/scan_in[3]``. Version 1.0 is therefore
not marked; ``flat_timing`` stands in signoff/pending.

