Top synthesis and placement
===========================

The top (``hsd_top``) was synthesized with the eight slices as black boxes,
read from the slice's own SS and FF timing views, and placed on the designed
floorplan with ``make synth-top place-top`` at 4 threads. Timing is at SS
(0.63 V, 100 C) with 5% OCV, ideal clocks and placement parasitics, in the
functional mode. The slice views come from the placed slice, so they carry no
clock latency, and every slack that crosses a slice edge is an estimate.

.. image:: hsd_top_place.png

Floorplan
---------

================================ ==============================
Item                             Value
================================ ==============================
Die                              712.368 x 356.130 um (2:1)
Slice rows                       two of four, north row FS
Channels between slices          11.664 um
Spine                            11.880 um
South band                       32.940 um
M7 corridors                     one per column, 40.1 um wide
Ports                            591, all on the south edge
================================ ==============================

All 591 ports are on the south edge (``pins_off_south_edge 0`` in the
placement summary). The channel check (``make check-channels``) reads the
gaps between slice instances from the database, and fails on the bad
floorplan under tests/cases.

Results
-------

=============================== =============== ===============
Figure                          Run 1           Run 2
=============================== =============== ===============
Placed cells (without taps)     32,549          26,805
Tap and end cells               2,504           2,504
Cell area (um2)                 4,607           3,710
Utilization (slices as macros)  85.0%           84.7%
Setup WNS, placement RC         -109.0 ps       -356.6 ps
Setup TNS, placement RC         -5,578 ps       -50,783 ps
Hold WNS at SS                  -85.1 ps        -83.3 ps
Setup WNS, global-route RC      -193.9 ps       -428.2 ps
Nets on M7 outside corridors    4               254
=============================== =============== ===============

Run 2 is on the top RTL with the skid buffers that its paths did not need
removed, which cut 5,700 cells. Its worst path is a chain of 14 AO21 and OR
cells, the ripple of a wide compare, with two long nets of 27 and 16 fF and a
fan-out of 24 on the way, from one ``clk`` register to another in the south
band::

     1   27.2   41.7   48.0  338.4 v place7087/Y (BUFx6f_ASAP7_75t_R)
     1    1.2   21.1  110.9  449.2 v _15877_/Y (AO21x1_ASAP7_75t_L)
    24   18.7   71.5  194.3 1065.1 ^ place6861/Y (BUFx5_ASAP7_75t_R)
                            -356.6   slack (VIOLATED)

The hold misses of -83 ps are on AXI4-Lite inputs into ``axil_clk``
registers. They are ideal-clock figures with a 10 ps uncertainty and go to
hold repair after the clock tree.

What failed or went unchecked
-----------------------------

Run 2 misses the aim of -50 ps at placement by 307 ps, and run 1 by 59 ps. The
compare chain needs its own pipeline stage or a tree form in the RTL, and the
long nets a placement of the merge at the spine. The growth of nets on M7
outside the corridors between the runs was not examined. Scan, clock tree,
routing, IR drop and the early sign-off check on the placed database were not
run on this top.
