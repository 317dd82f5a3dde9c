Top synthesis and placement
===========================

The top (``hsd_top``) was synthesized with the eight slices as black boxes,
read from the slice's own abstract (169.344 x 155.520 um) and its SS and FF
timing views, and placed on the designed floorplan with ``make place-top
bumps-top`` at 4 threads. Timing is at SS (0.63 V, 100 C) with 5% OCV, ideal
clocks and the functional SDC, first with placement parasitics and then with
global-route parasitics. The slice views come from the placed slice, so they
carry no clock latency, and every slack that crosses a slice edge is an
estimate. The last run took 23 minutes: synthesis and floorplan under a
minute, the power grid 5 (most of it in ``check_power_grid``), placement 6
and global routing 11.

.. image:: hsd_top_place.png

In the picture the slices are blue, the pins red along the south edge, and
grey shows the cell density in 2.16 um bins.

Floorplan
---------

The die follows from the slice outline: four slices and three channels
across, and two slices, the spine and the south band up, at 2:1.

=================== ============ ==================================================
Size                Value        Derivation
=================== ============ ==================================================
Channel             11.664 um    Largest multiple of 0.432 um (site and M5 grid)
                                 within the 12 um limit
Spine               11.880 um    44 rows, the most within the limit
Die width           712.368 um   4 x 169.344 + 3 x 11.664
Die height          356.130 um   Half the width, rounded to rows
South band          32.940 um    356.130 - 2 x 155.520 - 11.880 - 0.270
=================== ============ ==================================================

One row is kept clear at the bottom and top edges, so that the outer rails
keep their vias. The north row is flipped (MX, FS in DEF) so that every
slice's pins face the spine. Tap insertion cuts the rows 1.08 um around each
slice and 6 um across it, which removes the rows of the channels between the
columns. M2 to M6 are blocked over every slice, short of its pin edge, and in
those channels, so that the top crosses the south row only on M7. The channel
check (``make check-channels``) passes on the placed database and fails on
``tests/cases/bad_channels.def``, whose third column stands 14.04 um off.

Each column has an M7 corridor over its south-row slice, centred on the
slice's load and result pins, and M7 is blocked over the rest of the south
row. The corridor is sized for the 501 nets that reach the column's two
slices, at 60% of its tracks: 835 tracks, 53.4 um, where 26 um was first
estimated. Each column's foot (``u_base_c``) is fenced in the band under its
corridor, and its spine stage (``u_spine_c``) in the spine across the column.

Pins
----

All 591 pins stand on the south edge on M5, in the order of the port table of
``doc/interface.rst``. M4 and M6 run east-west in this kit and can carry pins
only on the east and west edges, so the count is made against M5: the 712.368
um edge has 14,841 M5 tracks, 25.1 a pin.

=========== ====== ============ =====================
Group       Pins   Pitch (um)   x (um)
=========== ====== ============ =====================
Plane input 263    1.488        161.244 to 551.100
Candidate   67     0.432        553.548 to 582.060
AXI4-Lite   106    0.432        584.508 to 629.868
JTAG        5      0.432        632.316 to 634.044
Scan        146    0.432        636.492 to 699.132
Clocks      4      0.432        701.580 to 702.876
=========== ====== ============ =====================

The plane bus is centred under the four columns, data bits ascending from
west to east, and the other interfaces follow it to the east.

Power grid and bumps
--------------------

The top's own rows get M1 and M2 rails and M5 and M6 straps as in the slice.
M7 straps (0.544 um at 5.44 um) join M6 to M8 and reach each slice's M6
supply pins through V6 cuts, outside the corridors. M8 and M9 carry 1.6 um
straps at 5.4 um for each net over the whole die, and only power. The V6 and
V8 cuts are spaced at 0.078 and 0.114 um. ``check_power_grid`` passes on VDD
and VSS.

The bumps stand on a 50 um checkerboard, 14 x 7, centred on the die. Each
16 um pad is an M9 pin on every strap of its net that runs under the whole
pad (127 for VDD, 126 for VSS), and ``flow/top/bumps.tcl`` writes
``signoff/hsd_top_bumps.toml`` with three feed points on each (381 for VDD,
378 for VSS). ``signoff validate`` accepts the configuration with it.

Results
-------

=============================== =========== =========== =========== ===========
Figure                          Run 1       Run 2       Run 3       Run 4
=============================== =========== =========== =========== ===========
Synthesized cells (no slices)   30,231      24,127      24,127      24,127
Placed cells (without taps)     32,549      26,805      28,181      27,914
Cell area (um2)                 4,607       3,710       3,824       3,800
Utilization (slices as macros)  85.0%       84.7%       84.7%       84.7%
Setup WNS, placement RC         -109.0 ps   -356.6 ps   -48.4 ps    -10.8 ps
Setup TNS, placement RC         -5,578 ps   -50,783 ps  -1,685 ps   -42 ps
Hold WNS at SS                  -85.1 ps    -83.3 ps    -81.7 ps    -72.2 ps
Setup WNS, global-route RC      -193.9 ps   -428.2 ps   -111.6 ps   -95.9 ps
Setup TNS, global-route RC      -13,726 ps  -77,467 ps  -13,945 ps  -20,785 ps
Global-route overflow           0           22,549      59,625      56,315
M7 nets in the corridors        0           526         1,632       1,695
=============================== =========== =========== =========== ===========

Run 1 kept the column stages whole, but the router still crossed the south
row through gaps in the slices' own layers. Run 2 is on the top RTL without
the unneeded skid buffers (5,700 fewer cells), with M2 to M6 blocked over the
slices. Run 3 fences the column stages, and run 4 widens the corridors from
40.1 to 53.4 um. No cell is SLVT.

The worst path of run 4 runs between two ``clk`` registers in the south band,
through nine gates and three long nets::

     4   22.2   41.5   67.9  171.6 v place15055/Y (BUFx6f_ASAP7_75t_R)
     5   23.5   59.3   49.7  768.2 ^ place10886/Y (BUFx6f_ASAP7_75t_R)
    22   19.3  105.0  135.7  903.9 ^ place10884/Y (BUFx3_ASAP7_75t_R)
                             -10.8   slack (VIOLATED)

The hold misses of -72 ps are on AXI4-Lite inputs into ``axil_clk``
registers. They are ideal-clock figures and go to hold repair after the clock
tree.

``signoff run signoff/hsd_top.toml --early build/hsd_top/place.odb`` ends in
SIGNOFF PARTIAL with lock, placement (taps), sdc, constrained and exceptions
passed in all three modes. It notes that the 64 slice ``scan_out`` pins have
no driver yet, and that the four scan false paths match no path until the
chains are stitched.

Cause and fix
-------------

A first placement on the planned outline (140.4 x 127.4 um) failed by 442 ps
on ``scan_out`` in the functional mode, where a slice's chain end crosses the
die to the south edge. Scan data is timed in the shift mode, so the functional
and BIST SDC cut the scan ports, with a written reason.

With the slice's own views the placer put 2,024 flip-flops and 5,747 other
cells in the channels between the south-row slices, strung out between the
band and the spine, and the router took the column buses up the channels on
M3 and M5, leaving M7 empty. Placement blockages in the channels left cells
that the legalizer could not move (``DPL-0036``, 89 instances), so the rows
there are cut instead, and M2 to M6 are blocked. Synthesis had also merged
the four columns' copies of the load and configuration registers into one
set that drove all eight slices, so ``column_stage`` is now kept whole (run
1).

The corridors stayed empty in run 1 because the slice's abstract shows its
own wiring unbloated, and the router crossed the slices on M3 and M5 through
the gaps. With M2 to M6 blocked over the slices, global routing did not end in
47 minutes, so it is now bounded to 10 rounds. Run 2 then showed the column
stages spread between the band and the spine, each net taking the nearest
corridor. The fences of run 3 hold each stage in its place and cut the
placed WNS from -357 to -48 ps. The legalizer keeps other cells out of a
fence, so the spine fences leave a row free at each edge, and
``check_placement`` stops on a range error while regions exist, so the fences
are dropped after legalization.

The overflow of runs 3 and 4 lies in the corridors (8,300 to 9,900 in each),
on gcell edges that global routing gives a vertical capacity of 0 to 4, well
under the 8 tracks of M7 in a 0.57 um gcell. Widening the corridors by a
third changed it by 6%, so the corridor width is not the limit. The cause is
not found yet.

The RTL changed between runs 1 and 2, so their slack figures are not
comparable one to one.

What failed or went unchecked
-----------------------------

Global routing ends with an overflow of 56,315, almost all on M7 in the
corridors, and 278 nets have M7 guides over the blocked part of the south
row. The top has no timing repair, clock tree, scan stitching, routing or IR
analysis yet. The typical slice view in ``build/hsd_top/views`` is still the
provisional one, because the slice flow had not yet written its own. The
bump feed points were validated as a configuration only, since the IR check
needs a routed database. The corridor width of 53.4 um leaves a third of each
south-row slice without V6 cuts to its M6 supply, which the IR analysis must
judge. Timing in the BIST and shift modes, and at FF, was not analysed here.
