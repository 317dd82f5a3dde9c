Top scan, clock tree and global routing
=======================================

These runs take the placed top (``hsd_top``) on to its scan chains, its
clock tree and global routing, with the stages ``make scan-top``,
``cts-top`` and ``global-route-top`` at 4 threads. The first runs used the
provisional slice views, and the later ones the slice flow's own views
(routed, with 209 to 270 ps of clock latency at SS), which the top picks up
by itself once they exist. Timing is at SS with 5% OCV and estimated
parasitics. The top has not reached detailed routing, so no GDS, DRC count
or routed picture exists yet.

.. image:: hsd_top_congestion.png

The picture shows the global-route overflow of place run 5, the last
placement before the fix (red gcells) over the four M7 corridors (light grey) and the slices
(blue): every corridor and every channel between the columns is over
capacity.

Overflow in the corridors
-------------------------

The corridors were not too narrow. The global router rated M7 in them at 0
to 4 tracks a gcell, where the 0.57 um gcell holds 9 M7 tracks, because of
two of its own rules about blocks. Both were read from the router's code and
confirmed on the placed top:

* When a block obstructs the layer just under the top routing layer, the
  router copies those obstructions onto the top layer. The slice view
  obstructs M6, and M7 was the top layer, so M7 was closed over every slice,
  corridors included.
* A layer whose default via lands wider than 0.8 of its pitch is halved over
  a block's obstructions on the layer below. The M7 landing of VIA78 is
  54 nm on a 64 nm pitch, so M7 was halved over the slices' M6 obstructions,
  where no via lands since the top blocks M6 there.

Removing the top's own M7 blockages added only 211,810 M7 resources out of
the 2.1 million they cover, which showed that the router had closed the
south row by itself. With M7 reopened, the corridors read 4 tracks a gcell
(9 halved), against about 500 nets a column.

The fix is in ``flow/top/global_router.tcl``, which the placement estimate
and the global-route stage both use. The router routes up to M8, which a
blockage over the whole die keeps free of signals, so M7 is no longer its
top layer. The session names the default vias of M1 to M6 (the property
``OR_DEFAULT``), so that M7 has no default via and is not halved. Detailed
routing reads the database with the blockage and the property removed and
M2 to M7 as its layers. Neither the floorplan nor the corridor width
changed.

============================== ============== ============= =============
Figure (placement estimate,    Before         After         After
10 rip-up rounds)              (place run 5)  (route run 1) (route run 4)
============================== ============== ============= =============
Slice views                    provisional    provisional   slice flow's
M7 resources rated by router   1,399,275      2,463,838     4,103,425
Overflow on M7                 151,358        0             0
Overflow, all layers           398,290        0             1,899
Setup WNS, placement RC        +7.2 ps        -70.2 ps      +5.0 ps
Setup WNS, global-route RC     -140.6 ps      -204.3 ps     -60.4 ps
============================== ============== ============= =============

Overflow here is the router's total over all layers, the last figure of its
final congestion report, which the placement summary now records.

Route run 1 still doubled M7 by a layer adjustment of -1.0 in place of the
default-via property, which was exact for the provisional view, whose M6
obstruction is solid. The slice flow's own view obstructs M6 only in part,
and there the doubling overstated M7 (6,007,980 resources in route run 3),
so the property replaced it. The M7 figure of route run 4 was measured on
the placement of route run 3.

The 1,899 tracks left in route run 4 are seven nets, most of them the
``scan_out`` pins of ``u_slice_3``, which the slice puts at its east end.
That end lies on the die's edge, 70 um east of its corridor and with no
channel beside it, and the router's maze search did not reach the corridor.
The floorplan now leaves a 3 um M7 passage open along the die's east and
west edges over the south row. This change has not yet run through the
flow (see below).

Scan
----

``flow/top/scan.tcl`` swaps the top's plain flops for ``SDFHx1`` by odb and
stitches them by location as the slice does, each chain running north over
the west half of its strip and back south over the east half, so that both
ends lie in the south band. The enable is the ``scan_shift`` net that the
slices share, through a buffer for each chain and one for each run of 24
flops.

======= ========= ======= ==========================================
Chains  Clock     Flops   Note
======= ========= ======= ==========================================
64..70  clk       943-944 6,606 flops
71      axil_clk  83
off     tck, -    100     96 flops with an asynchronous pin (reset
                          synchronizers, TAP), 2 synchronizer stages
                          on clk and 2 on tck
======= ========= ======= ==========================================

The top has 6,606 ``clk`` flops, which six chains of at most 1,000 cannot
hold, so chain 70 carries ``clk`` flops and chain 71 all ``axil_clk`` flops.
The port constraints now time ``scan_in[70]`` and ``scan_out[70]`` against
``clk``, a change made after route run 4.
The chain order is in ``build/hsd_top/scan_chains.txt``. Synchronizer flops
are found by their ``*_sync.stage1`` net, and no chain ends on one.

Clock tree
----------

The tree builder's own tree failed: it spread one H-tree over the band and
the spine, put buffers over the slices, and the legalizer moved them up to
99 um, so the ``clk`` registers were clocked between 341 and 857 ps at SS
(route run 1)::

    Clock clk
      856.2 source latency _28218_/CLK ^
     -533.9 target latency u_base_2/_1708_/CLK ^
    --------------
      327.5 setup skew

``flow/top/cts.tcl`` now builds the ``clk`` trunk by hand in the band, from
the port to the die's centre and evenly to the four columns. Each column
feeds one tap amid its band registers and one in the spine above its
corridor, and the builder makes a tree below each tap. Early taps get clock
buffers until their registers' mean arrivals lie within 10 ps. Each
column's two slices hang on a slice tap in the spine, fed from the trunk
node nearest their target, which is the registers' mean arrival less the
slice view's latency (239.6 ps, midway between its early and late rise).
Column 0's slices could not be clocked early enough from any node, so every
register tap was delayed by 150 ps. ``axil_clk`` is delayed at its root to
the ``clk`` mean, since the two clocks are timed as a synchronous pair.

=================================== ============ ============
Figure (route run 4, after repair)  SS           FF
=================================== ============ ============
clk insertion at the registers      743.2 ps     477.2 ps
clk spread over the registers       69.7 ps      58.2 ps
Worst port register from the mean   22.2 ps      19.1 ps
axil_clk worst port register        14.2 ps      12.0 ps
Slice clock pins from the target    -2.6 to +29.3 ps (SS)
Setup WNS / TNS                     +8.4 / 0 ps  +276.0 / 0 ps
Hold WNS                            +22.2 ps     +6.1 ps
=================================== ============ ============

Hold repair added 3,647 buffers for 1,698 endpoints. The worst setup path runs from the core reset synchronizer in
column 3 across the band to column 1 through seven repair buffers::

     2   25.4  135.3   90.3 1524.1 ^ place11248/Y (BUFx3_ASAP7_75t_R)
     1    6.5   38.0   44.1 1654.5 v _17605_/Y (OA21x2_ASAP7_75t_L)
                            1667.0   data required time
                            -1658.7   data arrival time

Runs
----

=========== ============================================================
Run         What ran and its outcome
=========== ============================================================
route run 1 Provisional views. Router fix with the M7 doubling: no
            overflow. The builder's own tree failed with 517 ps of skew.
route run 2 Provisional views. Trunk by hand: setup +7.0 ps, hold +6.1 ps
            at FF after repair, 3,889 hold buffers.
route run 3 Slice flow's views of 15:27. Router fix with the M7 doubling:
            1,225 tracks of overflow, M7 overstated.
route run 4 Same views, router fix by the default vias; scan and clock
            tree as above. The global-route stage was stopped after 50
            minutes in maze routing with the seven nets still over.
route run 5 Edge passages and the slice views of 17:49: global placement
            did not converge (HPWL from 0.8 to 9.4 million um after its
            second timing-driven pass, overflow 0.5 to 0.8 after 1,660
            iterations) and was stopped.
=========== ============================================================

The edge passages were also tried on the clock-tree database of route
run 4. After 3 rip-up rounds at a 0.25 reserve on M2 to M6, 175 nets still
crossed the slices east of each corridor on M3, on their way to the slices'
east pins (configuration, result, BIST and scan, 100 to 167 um into the
slice). That run did not end within the hour either.

What failed or is open
----------------------

* Global routing of the top with the slice flow's views does not reach zero
  overflow. The slice's pins span its whole spine edge, while the corridors
  are centred on the load and result buses, so about 150 pins of each slice
  must reach their corridor along the spine or through a channel. The next
  step is to centre each corridor on all of its slice's pins, or widen it,
  and to judge the result at the placement estimate.
* Global placement with the slice views of 17:49 diverges (route run 5), so
  the last placed, scanned and clock-tree databases are those of route
  run 4.
* Detailed routing, antenna checks, fill and the GDS stage
  (``route-top``, ``gds-top``, ``flow/top/gds.py``) are written but have not
  run. The GDS stage merges ``build/hsd_slice/final.gds`` when it exists and
  otherwise streams the slice as a black box and says so.
* The scan shift script (``scripts/scan_shift.py``) shifts all 72 chains of
  the scan-stage netlist with the slice netlist, 61,505 scan flops in all.
  The routed netlist does not exist yet. The shift and BIST modes were not
  timed here.
