Slice scan, clock tree and routing
==================================

The placed slice (``hsd_slice``, run 2 of the placement record) was taken
through scan, clock tree, global and detailed routing, a timing ECO, GDS and
the hand-off views with ``make scan cts global-route route eco gds views`` at
6 threads, and then through the whole sign-off with ``signoff run
signoff/hsd_slice.toml``. The figures in the tables name the stage and run
they come from. Flow figures are from one OpenROAD session with the SS and FF
corners loaded. Sign-off figures are its own, with parasitics extracted
afresh and one corner a session. The banks have a typical view only, so
every slack through a bank is an estimate.

.. image:: hsd_slice_route.png

The picture shows the signal wires of the final slice: M3 green, M4 yellow,
M5 red and M6 violet. The four bank columns stand against the north (spine)
edge, where the M6 wiring crosses them.

Scan and clock tree
-------------------

Scan swaps the 6,853 flip-flops for SDFHx1 and cuts them into eight chains
of 856 or 857 flip-flops, each a serpentine through its own strip of the
slice, with 1,330 to 1,568 um of wire between neighbours. Every chain gets
its own scan enable buffer, which drives one buffer for each run of
neighbouring flip-flops.

The tree is built of BUFx12 with clock wires estimated on M5, six buffers
deep from the port to every flip-flop (735 buffers, 628 of them leaves). The
eight bank clock gates are taken off the clock before the tree is built and
hung on the register tree afterwards, each on the net whose arrival is
nearest the mean flip-flop arrival. Every bank clock lands within 5.3 ps of
that mean at SS.

============================ ========= =========
Clock tree (cts stage)       SS        FF
============================ ========= =========
Mean insertion delay         335.8 ps  190.3 ps
Spread over the flip-flops   49.4 ps   38.3 ps
Setup WNS before repair      -56.7 ps  +144.8 ps
Hold WNS before repair       -73.5 ps  -56.6 ps
Setup WNS after repair       +5.2 ps   +172.2 ps
Hold WNS after repair        +17.2 ps  +8.7 ps
============================ ========= =========

Hold repair added 2,020 buffers. Sign-off measures 301.5 ps of insertion
delay at SS on the final slice, 50.2 ps of skew, 30.7 ps of skew at the port
registers and 17.5 ps of clock slew at TT.

Global routing
--------------

Global routing passed on its first run, with the kit's track reserve of 25% on
every layer, but M2 and M3 carried most of the wiring while M4 to M6 stayed
below a sixth of their tracks. Detailed routing resolves pin access on M2 and
M3, so crowding there costs router time. A map of the route guides in 5.7 um
bins put M2 at 110% of its tracks in the busiest bin, in the pin channel
between the west bank column and the middle pair and under the south end of
the banks, where M4 to M6 had half their tracks free. Run 2 holds back 60% of
M2, 45% of M3, 20% of M4 and 15% of M5 and M6, so that the global router lifts
those wires. Run 1 was not taken to detailed routing, so the effect on its run
time was not measured.

============================== ================= =================
Figure (global_route stage)    Run 1             Run 2
============================== ================= =================
Reserve M2 / M3 / M4 / M5 / M6 25% on each       60 / 45 / 20 / 15 / 15%
Overflow                       0                 0
M2 usage                       29.3%             37.8%
M3 usage                       30.0%             36.1%
M4 usage                       13.1%             20.1%
M5 usage                       10.7%             15.4%
M6 usage                       15.9%             16.9%
Busiest M2 bin of the guides   110%              81%
Wire length                    428,336 um        427,996 um
Setup WNS at SS                +5.4 ps           +9.3 ps
Hold WNS at SS / FF            +20.5 / +10.0 ps  +20.9 / +10.0 ps
============================== ================= =================

The usage is that of the tracks left after the reserve. The lifted wires
are also faster, because M4 to M6 have lower resistance, and setup gained
4 ps. Run 2 went on to detailed routing.

Detailed routing
----------------

Detailed routing of run 2 finished clean after five passes, in 81 minutes
with a peak of 16.6 GB:

================ ============ ==============
Pass             Time         Violations
================ ============ ==============
Pin access       6 min
0                21 min       13,055
1                29 min       1,478
2                14 min       996
3                6 min        21
4                1 min        0
================ ============ ==============

The routed slice has 330,752 um of signal wire and 531,459 vias, none of it
above M6. The kit states no antenna rule, so ``check_antennas`` finds
nothing, and there is nothing to repair. The rows are filled with the
FILLER cells of all three thresholds.

ECO
---

The first sign-off run on the routed slice failed two items of ``slack``:
hold in shift mode from ``bist_en`` to ``_1833_/D``, by 8.3 ps at FF and
1.0 ps at TT. Shift mode holds ``scan_enable`` and ``test_mode`` but leaves
``bist_en`` free. The flow sets a false path from every test and BIST select
while it repairs, so these paths were never repaired. The ECO stage times
``bist_en`` again and repairs hold on the routed database with the usual
10 ps margin, then routes only the changed nets.

The first ECO added 124 cells and took setup at sign-off from +28.4 ps to
+0.4 ps, because one of its hold buffers went on the ``res_ready`` input
path. Port paths count from the register nearest the mean clock arrival,
and sign-off, timing one corner a session, chose a register clocked 10.7 ps
later at SS than the flow's two-corner session did, so the flow read that
path 10.7 ps better. The second ECO keeps 16 ps of setup slack on every
path that gets a hold buffer.

=============================== ============ ============ ============
Figure                          Routed       ECO 1        ECO 2
=============================== ============ ============ ============
Cells added                     none         124          124
Nets routed again               none         248          248
Router violations               0            0            0
Flow setup WNS at SS            +26.1 ps     +11.1 ps     +27.8 ps
Flow hold WNS at FF             -1.4 ps      +9.1 ps      +9.1 ps
Sign-off setup, worst mode      +28.4 ps     +0.4 ps      +29.4 ps
Sign-off hold, worst mode       -8.3 ps      +9.1 ps      +9.1 ps
=============================== ============ ============ ============

Each ECO took 37 to 48 minutes, 27 to 32 of them in detailed routing,
because the router's first two passes cover the whole slice however few nets
changed.
The flow's hold miss on the routed slice (-1.4 ps at FF, on a ``load_data``
input) was not seen by sign-off, whose worst functional hold there was
+3.4 ps.

Sign-off
--------

The last whole run (``signoff run signoff/hsd_slice.toml``, on ECO 2) met
setup and hold in every mode and corner:

====== ============ ============ ============ ============ ============ ============
Mode   Setup SS     Hold SS      Setup TT     Hold TT      Setup FF     Hold FF
====== ============ ============ ============ ============ ============ ============
func   +29.4 ps     +31.7 ps     +156.1 ps    +17.3 ps     +220.0 ps    +9.1 ps
bist   +29.4 ps     +31.7 ps     +156.1 ps    +17.3 ps     +220.0 ps    +9.1 ps
shift  +5,429.4 ps  +31.7 ps     +5,556.1 ps  +17.3 ps     +5,620.0 ps  +9.1 ps
====== ============ ============ ============ ============ ============ ============

The worst setup path runs from ``res_ready`` through the ranker's insertion
logic to ``u_ranker/_15447_``. The worst hold path is a scan path into the SI
pin of a flip-flop of ``norm_threshold``, from its neighbour on the chain. The
run took 25 minutes. Every check passed its own items, apart from IR drop
below, and ``record``, which needs a first run with ``--record``. The other
failures that the run printed are rows of the pending list under which nothing
fails any more.

========================= =========================================
Figure                    Value
========================= =========================================
Placed cells              48,836 (6,900.9 um2 without banks and taps)
Utilization               50.0%
Signal wire               330,872 um, 532,068 vias, M2 to M6
Router and DRC markers    0 and 0 (55 of 272 windows checked)
Power, test=virus         41.9 mW, 23.5 mW of it in the banks
Clock latency and skew    301.5 ps and 50.2 ps at SS
Port register skew        30.7 ps
========================= =========================================

IR drop
-------

The slice has no bumps. The top lands a V6 array on the slice's M6 supply
pins wherever one of its M7 straps crosses them, and sign-off feeds the slice
at exactly those points (``power.sources``, written by ``make power-sources``
from the top's power grid). The points are those of a south-row slice, whose
M7 corridor for the column buses leaves a 53.4 um band of the slice without a
strap, from x = 38.6 um to 92.0 um. That gives 588 points on VDD and 560 on
VSS. The limit at the virus power is 0.8%, the slice's share of the
specification's 3% at 1.25 times that power.

=============================== ============= ============= ===========
Feed (power 41.9 mW)            VDD drop      VSS drop      Worst place
=============================== ============= ============= ===========
South-row slice, with corridor  2.12% 14.9 mV 2.06% 14.4 mV (65.3, 149.9)
M7 straps over the whole slice  0.61% 4.3 mV  0.51% 3.6 mV  (65.3, 149.9)
=============================== ============= ============= ===========

The second row comes from a run of the power and IR checks alone, with the
feed points carried across the corridor at the same strap pitch (868 and 840
points), as a north-row slice sees them. The worst drop lies in the middle of
the corridor band, about 30 um from the nearest feed, in the pin channel
between the west bank column and the middle pair at the north edge. The
crossbar, the bank pins and many clock leaves crowd together there, and with
the banks on either side, their current reaches the corridor's edges only
along the M6 straps. In the picture of the south-row case below, pale yellow
is under a sixth of the worst drop and dark red the worst 14.9 mV, in 2 um
bins of cell pins. The banks are white.

.. image:: hsd_slice_ir_first.png

With every second M7 strap pair kept inside the top's corridors (commit
``3ba5171``), the feed points come every 10.88 um across the corridor band as
well (672 VDD and 616 VSS points). The whole sign-off run on them, on the same
ECO 2 database, reads 0.67% (4.72 mV) on VDD and 0.56% on VSS, and passes
the ir check. The worst drop moved to (64, 148) um, at the north edge by the
west bank column. The picture below is that run's VDD map, in the same
shading, with 4.72 mV as its darkest red.

.. image:: hsd_slice_ir.png

Run times
---------

============================== =========
Stage                          Time
============================== =========
scan                           45 s
cts                            211 s
global_route (run 2)           345 s
route                          81 min
eco                            48 and 37 min
gds                            15 s
views (LEF, SS, FF, TT)        17 s + 3 x 50 s
sign-off, every check          25 min
============================== =========

Whole sign-off run with the corridor straps
-------------------------------------------

``signoff run signoff/hsd_slice.toml -j 4`` on the ECO 2 database, with the
feed points of the corridor straps and the bench of commit ``c9ba2e1``,
ended in ``SIGNOFF PASS hsd_slice`` (28 checks passed, 62 minutes). A run
with ``--record`` just before it wrote ``runs/signoff.csv`` and failed only
the record check, which asked for its pending row to be removed.

======================= ============================================
Check                   Result
======================= ============================================
slack                   54 of 54; setup +29.4 ps, hold +9.1 ps
ir                      2 of 2; 0.67% VDD, 0.56% VSS (limit 0.8%)
drc                     3 of 3; 55 of the die's 272 windows
mutants                 2 of 2; 29 of 30 and 19 of 20
coverage                3 of 3
gatesim                 24 of 24, the BIST run included
equiv, rtl, lvs         pass
frozen, antenna,        not applicable: nothing is frozen yet, the
rebuilt, levels, goals, kit has no antenna rules, and the slice has
faults                  no hardened block, goal or fault list
======================= ============================================

Two mutants survive. Mutant 6 inverts the test enable of bank 7's clock
gate, which then clocks the bank all the time in functional mode: the bank
does nothing on an edge without chip enable, so only power shows it, and the
bench may not reach inside the design to watch the gated clock. Mutant 102
stops ``start`` clearing lane 0's bin counter, which no sequence that the
specification allows can reach: a lane always ends its walk with the counter
at 0, a BIST start lets the members finish their search, a core reset clears
the counter, and a slice takes a start only when idle.

Open items
----------

- The virus run reports ``bank_access_pct`` 44.5, well short of every bank
  every cycle. Bank power does not depend on it, since a bank is charged by
  its clock, but the logic power and its drop may be low.
- DRC ran on 55 of the die's 272 windows. The other windows were not checked
  in this run.
- The flow sets a false path from ``bist_en`` in every stage, so the ECO, not
  the repair stages, fixes its shift-mode hold. ``free_mode_selects`` should
  leave ``bist_en`` timed at the next rebuild from scan.
- The routed database was written by ``route.tcl`` under the name ``final``,
  before the ECO took over that name. Its files were renamed to ``route`` and
  its input stamp refreshed, which the next rebuild replaces.
- Every bank path is an estimate, because the bank has only a typical view.
Route run 3: the 53% outline
----------------------------

The first routed slice filled 50.0% of its core, with its lowest rows empty.
Route run 3 rebuilds the slice from synthesis at the specification's 53%: the
width stays at 169.344 um, which the 408 spine-edge pins and the four bank
columns need, and the height comes from the area, with the growth from
synthesis to layout measured on route run 2 (7,022 um2 of logic and taps from
5,892 um2 synthesized, 1.19 times). The floorplan gives 146.880 um (17 periods
of the tracks' 8.64 um), 24,873 um2 against the goal of 24,993 um2. The run was
``make views`` at 6 threads with the flow that commits ``b5ea879`` (outline)
and ``0c72048`` (views) hold, then ``make gds`` and ``signoff run
signoff/hsd_slice.toml`` on the result, with the feed points of commit
``07cc347`` and the virus of ``daa0040``.

=============================== ================== ==================
Figure                          Route run 2        Route run 3
=============================== ================== ==================
Die                             169.344 x 155.520  169.344 x 146.880
Core                            25,278 um2         23,834 um2
Utilization, placed / routed    not kept / 50.0%   49.3% / 53.0%
Placement setup WNS at SS       +1.3 ps            +7.8 ps
Global route overflow           0                  0
Global route setup / hold       +9.3 / +10.0 ps    +6.2 / +10.0 ps
Detailed route passes, time     5, 81 min          5, 52 min
Routed setup / hold (flow)      +26.1 / -1.4 ps    +14.0 / +5.8 ps
Placed cells (sign-off)         48,836             48,745
Signal wire (sign-off)          330,872 um         333,423 um
=============================== ================== ==================

The router's passes left 13,205, 1,408, 1,074, 13 and 0 violations. The
height cut took the empty rows: cells still keep clear of the lowest 20 um or
so, because the placer packs the logic between the banks and the pins, and
the routed picture above is this run's.

The ECO added 83 hold cells. Its router hit a pin without an access point
(DRT-1231, ``u_adder_tree/_2709_/SI``), routed again as the stage does, and
then stopped on 42 markers through 57 repair passes, most of them on clock
nets (``clknet_0_clk``, ``clknet_1_0_0_clk``) beside the M1 and M2 rails. The
router's repair passes rip up untouched neighbours and clock nets as well.
The sign-off run's own router check found no marker on that database.

Sign-off on that database ended in SIGNOFF FAIL with 27 checks passed:

=============== ==========================================================
Check           Result
=============== ==========================================================
slack           54 of 54; setup +15.6 ps at SS, hold +10.0 ps at FF
ir              2 of 2; VSS 0.63% (4.39 mV) at (50, 124) um, VDD 0.54%
                (3.81 mV) at (64, 140) um, both in the west pin channel
                between the bank columns (limit 0.8% at virus power)
power           50.1 mW on test=virus, 22.7 mW in the banks (slice 1,
                gathering)
routing, drc    0 router markers; 0 DRC violations in the windows checked
electrical      10 of 19: slew over 0.32 ns at 10 pins at every corner, the
                worst ``scan_enable_3_35/A`` at 0.424 ns
record          16 of 22: the figures changed from the recorded row (die,
                core, power, the virus window and bank_access_pct)
=============== ==========================================================

The slew misses sit on scan enable nets, which repair before routing judged by
estimated wires. The ECO stage now repairs slew and capacitance on the routed
wires with 20% margins, and routes the nets at the router's markers afresh when
markers remain (the 39 such nets routed clean in a trial on the ECO's
database). The slice's power now comes from a gathering slice (specification,
section Power virus and IR drop), 50.1 mW against the loading slice's 41.9 mW.

.. image:: hsd_slice_ir.png

The IR map is VDD at the virus power of this run, before any hot-spot fix.
Static drop is linear in current, so at 1.25 times the virus power the worst
drops are 0.68% (VDD) and 0.78% (VSS) against the slice's 1.0%. The hot spots
stand in the pin channels between the bank columns, where the crossbar runs.

ECO from the guides
~~~~~~~~~~~~~~~~~~~

The ECO with those changes was cut short twice by the end of a session, and
the third try, which also routed afresh the nets of every cell within 0.5 um
of a changed cell in its own or the next row (commit ``b7acbfb``), failed.
It repaired 107 cells, took 654 cells beside them and routed 1,791 nets
again. The router hit DRT-1231 on ``u_adder_tree/_2709_/SI`` again in its
second pass, although no changed cell stands within 3 um of that flop, so a
new neighbour was not the cause. Routed again, it stalled at 1,268 markers for
61 passes, and both rounds on the marked nets (611 nets each) came back to
1,268:

.. code-block:: text

   eco: 107 new or resized cells
   eco: 654 cells beside them
   eco: 1791 nets to route again (211 of changed cells)
   eco: 1268 violations left by the router

The markers (end-of-line 466, shorts 390, metal spacing 111, cut spacing 90,
on M2 to M4) lay over the whole slice, on clock and scan enable nets too. The
router's repair passes rip up whatever stands in a marker's box, and the kept
wires of the route stage leave the new wires too little room.

The ECO now keeps the cells and the guides and routes every signal net afresh
from them, as the route stage does (commit ``35d3f2e``). It was run on route
run 3 rebuilt from synthesis on a new machine, which gave the same routed
figures as before (+14.0 ps setup at SS, +5.4 ps hold at SS, 48,662 cells), on
14 threads:

=============================== ============= ============= =============
Figure                          Route stage   ECO, kept     ECO, from the
                                              wires and     guides
                                              neighbours
=============================== ============= ============= =============
Cells repaired                  -             107           107
Nets routed                     all           1,791         49,600
Router passes / violations      5 / 0         over 60 /     7 / 0
                                              1,268
Detailed routing time           24 min (6     not kept      10 min (14
                                threads)      (14 threads)  threads)
Setup WNS at SS                 +14.0 ps      +13.5 ps      +15.7 ps
Hold WNS at SS / FF             +5.4 /        +20.3 /       +19.4 /
                                -2.6 ps       +9.6 ps       +8.6 ps
=============================== ============= ============= =============

The passes left 13,235, 1,411, 1,019, 17, 4, 4 and 0 violations. The whole
ECO stage took 13.6 minutes.

Sign-off of the ECO from the guides
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` with ``SLICE_SIGNOFF_FLAGS=--record`` built that database to
GDS and views and ran ``signoff run signoff/hsd_slice.toml --record`` on it.
It ended in SIGNOFF FAIL with 27 checks passed, and the two failed checks
failed only on their pending rows, which nothing failed under any more:

.. code-block:: text

   FAIL  electrical   19 of 20 items passed, 352 s
           fail pending/*: nothing fails under the pending row hsd_slice:electrical: remove the row
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row hsd_slice:record: remove the row
           note: 20 figures were written to runs/signoff.csv, not compared

The slew misses on the scan enable nets are gone with the repair on routed
wires. Both rows were removed and the run was made again without
``--record``, which compares the figures with the row just written.


That run, ``signoff run signoff/hsd_slice.toml -j 6`` on the same database at
commit ``35d3f2e`` with the two rows removed, ended in ``SIGNOFF PASS
hsd_slice: 29 passed`` in 20 minutes:

=============== ==========================================================
Check           Result
=============== ==========================================================
slack           54 of 54; setup +15.2 ps at SS (``rst_n`` to
                ``u_addr_gen``), hold +8.6 ps
ir              2 of 2; VSS 0.64% (4.46 mV) at (50.6, 124.2) um, VDD 0.54%
                (3.81 mV) at (65.3, 140.7) um (limit 0.8% at virus power)
electrical      19 of 19; worst slew 0.296 ns at ``scan_enable_3_33/A``
power           50.12 mW on test=virus at TT
drc             3 of 3; the deck on 51 of the die's 255 windows
mutants         2 of 2; 29 of 30 and 19 of 20 (survivors 6 and 102, as
                above)
record          22 of 22 against the row written by the run before
=============== ==========================================================

``make signoff`` reported that run as failed, because its verdict step
compared the last line with ``SIGNOFF PASS`` alone, while the command ends
that line with the level and its counts. The step now passes a last line that
begins ``SIGNOFF PASS hsd_<level>:``, and its rerun through make (commit
``3e21116``, ``-j 6``) printed ``signoff: slice_signoff passed``, with the
slice's utilization, SLVT and scan shift steps passing beside it.

Rebuild on a new machine and the top's feed points
--------------------------------------------------

Route run 3 was rebuilt by ``make signoff-slice-build`` on an empty build
folder of a new machine, at the flow of commit ``9888f31``, to the same
figures (global route +6.2 ps, ECO setup +15.7 ps and hold +8.6 ps at FF, 0
router markers; synthesis to views in 67 minutes with the machine shared).
The top's grid then moved the M7 straps over each slice (runs/top_route.rst,
route run 14), and with them the feed points of the slice's IR check: 675 a
net, written by ``make power-sources`` into signoff/hsd_slice.toml (commit
``2231803``). The whole run on those points, ``make signoff-slice-run
SLICE_SIGNOFF_FLAGS=--record SLICE_SIGNOFF_JOBS=6``, ends in SIGNOFF PASS:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1004 s
   SIGNOFF PASS hsd_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The drop rose from 0.64% to 0.72% on VSS (5.01 mV at ``_1189_``, 50.598,
124.2 um, between the bank columns, where the crossbar runs) and stayed at
0.55% on VDD, against 0.8%. At 1.25 times the virus power that is 0.89% and
0.68% against the slice's 1.0% share (runs/hsd_slice_ir.png). No hot-spot fix
was made at the slice in this run. Timing of every mode and corner from this
run is in runs/hsd_slice_timing.txt, made by ``scripts/timing_table.py``.

A cut-short step reruns while finished ones are kept. The slice's scan-shift
step was interrupted 15 seconds in and then called again with the
four-state step, which had passed:

.. code-block:: text

   signoff: slice_scan reruns
   make: *** [flow/signoff.mk:117: signoff-slice-scan] Interrupt
   build/hsd_slice/eco: kept, inputs unchanged
   signoff: slice_scan reruns
   signoff: slice_scan passed
   signoff: four_state kept, inputs unchanged, last result pass

Rebuild on the shared flow scripts
----------------------------------

The flow scripts that both levels run moved under flow/common (synthesis,
global route, scan, the clock tree's tail, route, ECO, GDS). The slice was
rebuilt from synthesis on them with ``make gds views`` at commit ``a41332a``
on the build folder of route run 3, the route, ECO and GDS parts for the first
time. Every step reran, since each stage's inputs now include its shared
script, and route run 3 came out again: global route failures 0, ECO setup
+15.7 ps and hold +8.6 ps at FF, 0 router markers, and the six timing views
byte for byte the same as the ones the top had copied from the run before.
Stage times on 6 threads (14 for the ECO's router), with a top build beside
it: synthesis 26 s, placement 102 s, clock tree 127 s, global route 141 s,
detailed route 27 minutes, ECO 17 minutes, GDS 6 s. The whole run, ``make
signoff-slice-run SLICE_SIGNOFF_FLAGS=--record SLICE_SIGNOFF_JOBS=6``, again
ends in ``SIGNOFF PASS hsd_slice: 28 passed`` with the IR check at 0.72%
(5.01 mV), as before.
