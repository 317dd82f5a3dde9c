Slice synthesis and placement
=============================

The slice (``hsd_slice``, 8 lanes) was taken from RTL through detailed
placement with the project's own flow: ``make place abstract check-slice``
and ``make ci-slice``, at 6 threads. Timing is at the SS corner (0.63 V,
100 C) with 5% OCV, 10% on the banks, ideal clocks and the functional SDC.
The banks have a typical view only, so every slack below that involves a bank
is an estimate.

.. image:: hsd_slice_place.png

In the picture the banks are blue, the pins red along the north (spine) edge,
and grey shows the cell density in 2.16 um bins.

Synthesis
---------

==================== ======== ==========
Unit                 Cells    Area (um2)
==================== ======== ==========
bank_xbar            15,972   2,260
addr_gen             8,407    1,190
norm_threshold       8,872    1,079
ranker               7,997    1,010
adder_tree           1,595    222
Slice, with wrappers 44,130   5,778
==================== ======== ==========

There are 6,853 flip-flops, all DFFHQNx1 (LVT), and 3,184 INVx1, of which
2,084 invert a QN output. The five units keep their hierarchy, and the bank
and clock gate wrappers are flattened. No cell is SLVT.

Outline
-------

The core holds the synthesized logic (5,892 um2 of LEF area) grown by 1.3 for
scan, repair, tree and hold buffers, beside the 5,618 um2 of banks, at 53%:
(1.3 x 5,892 + 5,618) / 0.53 = 25,052 um2. With an aspect of 1.1, and the die
rounded to the tracks' common period (1.728 um across, 8.64 um up), the die is
169.344 x 155.520 um and the core 167.184 x 151.200 um (25,278 um2, 52.5%
expected after growth). The eight banks stand in four columns of two against
the north edge, MY and R0 in turn, so that each pair faces a 20 um pin
channel. The 408 pins are spread along the north edge on M5, in the order
load bus, cfg, ctl and perf, res, bist, scan, clk, rst_n.

Results
-------

=============================== =========== ===========
Figure                          Run 1       Run 2
=============================== =========== ===========
Placed cells (without taps)     47,693      45,485
Tap and end cells               4,300       4,140
Cell area (um2)                 6,276       6,022
Utilization                     44.5%       46.5%
Setup WNS, placement RC         -322.6 ps   +1.3 ps
Setup TNS, placement RC         -106,466 ps 0 ps
Hold WNS at SS                  +5.6 ps     +5.6 ps
Setup WNS, global-route RC      -388.7 ps   -7.1 ps
Global-route overflow           not run     0
=============================== =========== ===========

Run 1 had a taller outline (the height rounded up, 50.3% utilization
expected) and no ``repair_timing``. Run 2 is the committed flow, on a later RTL with 252
fewer flip-flops. Global routing of run 2 used M2 to M6 with 25% of each
layer's tracks held back. The busiest layer was M3 at 27.5% of its tracks, and
the wire length was 372,026 um.

Cause and fix
-------------

ABC crashed in the first mapping (``ERROR: ABC failed with status B``), with
a segmentation fault in ``&nf``. ABC had rejected the INVBUF library, the first
one it read (``Library with only 2 cell classes cannot be used``), and then
mapped without an inverter (``genlib library reader cannot detect the
invertor gate``). The flow now passes the SIMPLE library first.

The first netlist had 50,553 cells, 5,049 of them BUFx2. They came from the
buffering and sizing steps of ABC's script with a load and driver file. ABC
now maps without that file, which gave 46,064 cells, and placement repair
buffers with real wire lengths.

In run 1 every failing endpoint (566) was on the synchronous reset. ``rst_n``
reaches all flip-flops of the slice from the port, with 400 ps of its 1,000 ps
taken outside. The timing-driven placer buffered it as a chain of ten BUFx12,
and the last flip-flop saw it 874 ps after the port. ``repair_timing -setup``
after ``repair_design`` rebuilt the worst branches, and run 2 meets setup at
placement:

::

  rst_n (in)                                   404.1 v
  input4702/Y (BUFx6f_ASAP7_75t_L)              429.2 v
  u_addr_gen/load_slew1512/Y (BUFx24_ASAP7_75t_L) 720.3 v
  u_addr_gen/_13361_/Y (OA21x2_ASAP7_75t_L)     960.7 v
  data required time                            962.1
  slack (MET)                                     1.3

With global-route parasitics the worst path is a carry chain of 25 cells in
``norm_threshold`` (a MAJx2 ripple, 961.2 ps against 954.1 ps), and the reset
paths follow it.

In ``runs.csv`` the WNS, TNS and hold figures are those with placement
parasitics, the DRC count is empty before routing, and the area is the
standard-cell area without banks and taps.

Run times
---------

========================================= ======
Stage                                     Time
========================================= ======
synth                                     76 s
floorplan                                 13 s
pdn                                       99 s
global placement                          279 s
place, with global route                  242 s
abstract LEF                              6 s
SS and FF timing models                   20 s, 17 s
``make ci-slice`` from a clean build      526 s
========================================= ======

Open items
----------

- The slice has about 45,500 placed cells against the 24,000 estimated, close
  to the ceiling of 48,000 before scan, clock tree and hold buffers. The
  flip-flop count (6,853) drives it.
- The reset net has no register inside the slice, so its 6,853 loads must be
  reached within 560 ps. A reset register per unit in the RTL would remove
  that path.
- Setup misses by 7.1 ps with global-route parasitics. Clock tree, hold repair
  and the FF corner were not run. The hold slack above is at SS with ideal
  clocks only.
- The views in ``build/hsd_slice/views`` come from the placed database with
  ideal clocks, so they carry no clock latency, and the abstract has no
  routing in it.
- Scan is not stitched. The floorplan check holds the flip-flops to eight
  chains of 1,000.
- ``signoff run --early`` passes with a configuration that adds one
  ``[[timing.port]]`` entry (40% of the period, BUFx2_ASAP7_75t_R, 3 fF). The
  project's configuration has no port entry yet, so its ``sdc`` check fails.
- The outline (169.3 x 155.5 um) is larger than the first estimate of
  140 x 127 um, because the synthesized logic is about twice as large. Four slices and
  their channels then need about 737 um of the die's width.
- The utilization checks allow 53% +/- 7 points, since a placed slice still
  lacks the cells that the outline reserves. Only a routed slice shows whether
  the 1.3 growth factor was right.
- The picture is drawn from the placed boxes by ``flow/common/layout_image.py``,
  because ``save_image`` in a headless OpenROAD session wrote no file
  (``GUI-0078 Failed to write image``).
