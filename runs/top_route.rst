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
Route run 5 left a 3 um M7 passage open along the die's east and west
edges over the south row, and route run 6 replaces it with a scan corridor
over each slice's chain ends (see the last section).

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
Slice clock pins from the target    -2.6 to 29.3 not measured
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
route run 6 Slice views of 17:49, strap pairs in the corridors, scan
            corridors, virtual timing-driven passes and no routing
            reserve: placement estimate without overflow, clock tree at
            -19.3 ps, global route as below (see the last section).
=========== ============================================================

The edge passages were also tried on the clock-tree database of route
run 4. After 3 rip-up rounds at a 0.25 reserve on M2 to M6, 175 nets still
crossed the slices east of each corridor on M3, on their way to the slices'
east pins (configuration, result, BIST and scan, 100 to 167 um into the
slice). That run did not end within the hour either.

What failed or is open
----------------------

* Global routing of the top with the slice flow's views did not reach zero
  overflow up to route run 5. Route run 6 fixes it with scan corridors (see
  the next section).
* Global placement with the slice views of 17:49 diverged in route run 5.
  Route run 6 finds the fenced region placement, not the timing views, to
  be the trigger (see the next section).
* Detailed routing, antenna checks, fill and the GDS stage
  (``route-top``, ``gds-top``, ``flow/top/gds.py``) are written but have not
  run. The GDS stage merges ``build/hsd_slice/final.gds`` when it exists and
  otherwise streams the slice as a black box and says so.
* The scan shift script (``scripts/scan_shift.py``) shifts all 72 chains of
  the scan-stage netlist with the slice netlist, 61,505 scan flops in all.
  The routed netlist does not exist yet. The shift and BIST modes were not
  timed here.

Corridor straps, scan corridors and the placement divergence
------------------------------------------------------------

Route run 6 rebuilt the top from synthesis on the slice views of 17:49,
with three changes to the floorplan, the power grid and the placement.
Each south-row slice now gets M7 power straps inside its column corridor,
a second, narrow corridor over its scan chain ends, and a column corridor
centred on all the pins that its column stage serves.

Straps in the corridors
~~~~~~~~~~~~~~~~~~~~~~~

The slice's static drop failed at 2.12% on VDD because the corridor left
53.4 um of a south-row slice without an M7 strap, so without V6 cuts onto
its M6 supply pins. ``flow/top/pdn.tcl`` now keeps every second pair of the
top's M7 straps inside each corridor (``corridor_strap_step``), a pair every
10.88 um in place of 5.44 um. The corridor blockage that pdngen sees during
the build is cut into pieces with a 0.2 um window around each kept pair, so
the kept straps get the same V6 arrays onto the slice's M6 pins as outside
the corridor (``-cut_pitch`` 0.078 um). The stage reports the tracks that
the straps take, with the 72 nm wide-metal spacing on both sides::

    pdn: u_slice_0    corridor      x 47.472 to 106.480 um, 922 tracks, 5 strap pairs take 110, 380 V6 arrays
    pdn: u_slice_1    corridor      x 228.464 to 287.472 um, 922 tracks, 6 strap pairs take 132, 476 V6 arrays
    pdn: u_slice_1    scan_corridor x 337.328 to 345.008 um, 120 tracks, 1 strap pairs take 22, 162 V6 arrays

A pair takes 22 of the 922 tracks of a column corridor, 12% to 14% in all,
and the corridor is sized for that (below). ``make power-sources`` then wrote
672 VDD and 616 VSS feed points for ``u_slice_0`` (588 and 560 before), and
the power and IR checks of the slice ran on its final database of 18:16::

    signoff run signoff/hsd_slice.toml --only power,ir --out build/signoff/hsd_slice_ir_corridor
    PASS  power        3 of 3 items passed, 980 s
    drop/VDD  0.67457 % (at most 0.8), 4.72 mV at clkbuf_leaf_199_clk (65.286, 149.85)
    drop/VSS  0.561 % (at most 0.8), 3.93 mV at clkbuf_leaf_191_clk (63.126, 151.74)

The check ends in FAIL only on its item ``pending/*``, because the pending
row ``hsd_slice:ir`` now lists a check that passes. The worst drop stays at
the same place in the pin channel of the slice, 4.7 mV against 14.9 mV
without straps and 4.3 mV with the full pitch.

Corridors over the pins that cross
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The overflow of route run 4 was seven nets, the ``scan_out`` pins of
``u_slice_3`` at 160.6 to 163.0 um along its spine edge, with M7 blocked
above them and no channel to the east. Every other slice pin goes to the
column stage in the spine (``u_spine_c``), whose cells sit next to their
pins and can turn along the spine to the corridor. The scan chain ends are
the exception: they run straight to the die's south edge, and the chain ends
of the north-row slice cross the south row at the same x.

``flow/top/corridors.tcl`` now sorts each column's nets by query. A net that
also reaches another column's slice (``clk``, ``test_mode``,
``scan_shift``) is left out. A net to a top port (the 16 scan chain ends of
each slice) goes into a scan corridor over those pins, 1 um wider on each
side, and every other net into the column corridor, now centred on the mean
of its pins (76.9 um into the slice, where the load and result pins alone
gave 65.3 um). Both are sized for their nets at 60% of the tracks plus the
tracks of their strap pairs. The edge passages of route run 5 are gone.

=========================== ================== ==================
Corridor of ``u_slice_0``   x (um)             Tracks and nets
=========================== ================== ==================
Column, before              38.576 to 92.016   835 for 501
Column, after               47.472 to 106.480  922 for 466
Scan, after                 156.336 to 164.016 120 for 32
=========================== ================== ==================

Placement divergence
~~~~~~~~~~~~~~~~~~~~

Route run 5 blamed the second timing-driven pass, because the half-perimeter
wirelength grew from 0.80 to 2.2 million um within 30 iterations after it.
That pass kept its repair (1,043 buffers added and 4,923 rebuffered, 5,966
new cells at overflow 0.19), so the placement now runs its timing-driven
passes virtually (``-keep_resize_below_overflow 0``): they weight the nets
and take their buffers out again. The run diverged all the same, at the same
iteration, and so did a placement without ``-timing_driven`` at all::

       290 |   0.2124 |  8.423239e+05 |   +3.72% |  2.40e-06 |
       299 |   0.0998 |  1.440198e+06 |          |  1.67e-05 | u_spine_3
    [INFO GPL-1016] Region 'u_spine_3' placement finished at iteration 299
       300 |   0.4797 |  1.568543e+06 |  +86.22% |  3.35e-06 |

So neither the timing views nor the timing-driven pass is the cause. The
slice views of 15:27 were overwritten, but the abstract's 408 signal pins
stand where they stood in an earlier abstract of 14:46, and only the
timing-driven pass reads the Liberty. The placement without the column fences (their regions
and groups removed) converged at iteration 352 with 0.52 million um. The
divergence comes from the fenced placement itself: the spine regions reach
their target at iteration 299 to 303, while the top-level region is still at
an overflow of 0.21, and the top-level region then diverges. The placer
detects it and goes back to its snapshot at iteration 289 (overflow 0.179),
which the legalizer completes with an average move of 8.8 um and at most
140.7 um. A second placement pass without the fences, started from that
snapshot, did not keep the spread (the placer's density penalty starts
again from its initial value), so it was stopped. The cause of the
divergence in the region placer itself is not found. Route run 4 converged
with the same fences, and its log was overwritten, so the two cannot be
compared line by line.

Global routing reserve
~~~~~~~~~~~~~~~~~~~~~~

The global-route stage first ran with its track reserve of 0.25 on M2 to
M6. Its first routing pass had not ended after 32 minutes, and a bounded
run of the same routing on the clock-tree database showed why::

    M2         Horizontal    1239832        891289          28.11%
    M6         Horizontal     789422        531030          32.73%
    [INFO GRT-0101] Running extra iterations to remove overflow.
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: net25186
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: net25187

The top uses M2 to M6 only in the band and the spine, since the slices and
the channels are blocked, and there the reserve takes a third of M6. The
router kept removing the wide-wire rule from one clock trunk net after
another without reaching zero overflow. The placement estimate routes the
same nets without a reserve and without overflow, so ``flow/top/back_end.tcl``
now sets the reserve to 0 for the top. Neither the scan nor the clock-tree
script reads it, so their databases of this run were kept and only their
input stamps were refreshed.

Results
~~~~~~~

.. image:: hsd_top_corridors.png

The picture shows the placement estimate of route run 6: each south-row
slice (blue) with its column corridor and, at its east end, its scan
corridor (light grey). No gcell is left over capacity.

=================================== ================ ================
Figure                              Route run 4      Route run 6
=================================== ================ ================
Column corridor of ``u_slice_0``    38.6 to 92.0 um  47.5 to 106.5 um
M7 strap pairs in it                0                5 (110 tracks)
Slice feed points, VDD / VSS        588 / 560        672 / 616
Slice static drop, VDD / VSS        2.12% / 2.06%    0.67% / 0.56%
Overflow, placement estimate        1,899            0
Nets on M7 across the south row     1,697 + 275      1,760 + 219
Placed setup WNS, placement RC      +5.0 ps          -357.3 ps
Setup WNS, global-route RC          -60.4 ps         -377.9 ps
Setup WNS / TNS after clock tree    +8.4 / 0 ps      -19.3 / -19.3 ps
Hold WNS after clock tree, SS / FF  +22.2 / +6.1 ps  +23.1 / +5.1 ps
Overflow, global-route stage        not reached      0
Setup WNS / TNS, global route       not reached      -21.1 / -41.5 ps
Hold WNS, global route, SS / FF     not reached      +31.5 / +10.0 ps
=================================== ================ ================

The drops of route run 4 come from the slice's sign-off run (see the slice's
routing record, IR drop), those of route run 6 from
``build/signoff/hsd_slice_ir_corridor``. The
nets across the south row are the four column corridors added up, with the
nets outside the corridors (the channels) after the plus sign; route run 6
counts the scan corridors with their columns (75, 68, 65 and 82 nets). The
placement, clock-tree and global-route figures come from
``build/hsd_top/reports/place_summary.txt``, ``cts_summary.txt`` and
``global_route_summary.txt``.

The placed timing is worse. The placement ends at the placer's snapshot at
overflow 0.18, and the repair then adds 4,871 buffers, 4,638 um2 of cells
against 3,802 um2. The worst path runs from the core reset
synchronizer near the east end of the band through a buffer chain over
320 um of the band to ``m_axis_cand_tvalid``. The clock-tree repair recovers
it to -19.3 ps with 105 buffers and 228 resized cells (154 SLVT cells in all,
0.4%), and 3,423 hold buffers.

Global routing leaves four setup endpoints, all in the band::

    s_axis_plane_tready (output)         1352.3 1373.4  -21.1 (VIOLATED)
    m_axis_cand_tvalid (output)          1402.3 1414.3  -12.0 (VIOLATED)
    _27198_/D (SDFHx1_ASAP7_75t_L)       1725.1 1730.4   -5.3 (VIOLATED)
    _26987_/D (SDFHx1_ASAP7_75t_L)       1728.0 1731.1   -3.1 (VIOLATED)

They are within the stage's limit of -50 ps, so the stage wrote
``build/hsd_top/global_route.odb``.

What failed or is open after route run 6
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The region placer still diverges with the column fences, so the placement
  is the placer's snapshot at overflow 0.18. The cause inside the placer is
  not found.
* Setup misses by 21.1 ps at global route on two output ports and two
  registers of the band, with estimated parasitics.
* The global-route stage runs without a track reserve on M2 to M6, so
  detailed routing has no margin in the band and spine. Detailed routing
  (``make route-top``) was started on the global-route database and stopped
  after 18 minutes, in track assignment, before its first routing pass. Pin
  access took 6 minutes (``DRT-0166``) and raised no error. No routed
  database, DRC count or GDS exists for the top.
* The slice's IR drop passes with the new feed points, but the pending row
  ``hsd_slice:ir`` still stands, so the check fails on ``pending/*``. The
  top's own IR drop has not been analysed.
* The band under each column corridor now has an M7 strap pair every
  10.88 um in place of none, which the top's IR analysis must judge.

Route run 7: register names and the first detailed route
--------------------------------------------------------

Route run 7 rebuilt the top from synthesis, which now names each flop after
the net it drives, bit by bit (``splitnets`` and ``rename -wire`` ahead of
``dfflibmap`` in ``flow/top/synth.tcl``), so that sign-off entries such as
the crossing of the BIST fail flags (``bist_result[3]_reg``) have registers
to match. The netlist is otherwise the same: 102,631 um2 against 102,630 um2
at synthesis. Every later stage reran on 4 threads with the flow of commit
``1f06497``.

=================================== ================ ================
Figure                              Route run 6      Route run 7
=================================== ================ ================
Placed setup WNS, placement RC      -357.3 ps        -449.7 ps
Setup WNS / TNS after clock tree    -19.3 / -19.3 ps +9.3 / 0 ps
Hold WNS after clock tree, FF       +5.1 ps          +4.9 ps
Cells after clock tree              not recorded     34,386
Overflow, global-route stage        0                0
Setup WNS / TNS, global route       -21.1 / -41.5 ps -48.9 / -343.1 ps
Hold WNS, global route, SS / FF     +31.5 / +10.0 ps +29.2 / +10.0 ps
=================================== ================ ================

The figures come from ``build/hsd_top/reports/place_summary.txt``,
``cts_summary.txt`` and ``global_route_summary.txt`` of this run, and the
rows of "hsd_top route 7" in ``runs/runs.csv``.

Worst path at global route
~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst endpoint is again ``m_axis_cand_tvalid``, which the candidate
output gates with the core reset so that it falls as soon as ``rst_n``
asserts (interface definition, resets). The path starts at the core reset
synchronizer, 21 um from ``rst_n`` at the east end of the band, and reaches
the AND gate in front of the port through the repair's buffer chain of the
reset net::

    _15176_ (AOI21)      x 676.8   reset synchronizer output
    wire19955 / 19954    x 669.6 / 569.7
    _15177_ (INVx11)     x 561.3   net _13081_, 8 loads
    _15178_, wire19910   x 532.8 / 525.9
    rebuffer28648        x 490.5
    wire19909            x 388.7
    wire19895 / 19894    x 487.4 / 533.9
    _25126_ (AND2x4)     x 570.5   port gate of m_axis_cand_tvalid

The gate hangs at the end of a chain that runs 180 um west and back, while
the inverter that starts the chain, ``_15177_``, drives the same signal
9 um from it. The ECO stage (``flow/top/eco.tcl``) therefore takes a list
of loads to move onto an equal net nearer them (``eco_reconnect`` in
``flow/top/eco_list.tcl``), and checks that both nets lead back through
buffers to one driver. A trial of that step on the global-route database,
stopped before placement and routing, moved ``_25126_/A`` from ``net19894``
to ``_13081_`` and took ``m_axis_cand_tvalid`` to +302.1 ps with placement
parasitics. The move is the first entry of the list; the stage itself has
not run, since the top has no routed database.

Placement divergence
~~~~~~~~~~~~~~~~~~~~

The placer reverted to its snapshot again, at iteration 285 (overflow
0.194), right after the spine regions reached their target. Three placement
runs on the same power-grid database, at 3 threads, narrowed the cause:

* With ``-timing_driven_net_reweight_overflow {64 35}``, the second
  timing-driven pass came at overflow 0.34 in place of 0.19. The spine
  regions finished at iterations 297 to 303 as before, and the placer
  reverted at iteration 291 (overflow 0.176). Placed setup was -479.6 ps.
  The timing-driven pass is not the trigger.
* With ``-disable_revert_if_diverge``, the placer stopped with
  ``GPL-0307`` (overflow low and rising after its minimum, wirelength much
  worse) and suggested a smaller ``max_phi_coef``.
* With ``-max_phi_coef 0.95``, the density penalty grew so slowly that the
  overflow was still 0.67 at iteration 650, against 0.19 at 285. The run was
  stopped.

The top-level region, with the free cells of the band, is the one that
diverges once the fenced regions, at 5.6% to 13.7% utilization, have
stopped moving. The placement therefore remains the snapshot, which the
repair stages recover after the clock tree (+9.3 ps). None of the three
settings was taken into the flow.

Detailed routing
~~~~~~~~~~~~~~~~

``make route-top`` ran on the global-route database with 8 threads (the
stage now sets its own thread count) and was stopped after 106 minutes, at
40% of its first pass::

    [INFO DRT-0166] Complete pin access.             (4 min 17 s)
    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 618 violations.          elapsed time = 00:24:00
        Completing 20% with 15255 violations.        elapsed time = 00:46:14
        Completing 30% with 20616 violations.        elapsed time = 01:05:34
        Completing 40% with 25221 violations.        elapsed time = 01:23:40

The slice's first pass took 21 minutes on 6 threads for all of its area. At
this rate the top's first pass alone takes about 3.5 hours. Stack samples
of the router showed every worker thread in its set-up of fixed objects
(``FlexDRWorker::initMazeCost_fixedObj``), which costs each worker the same
whether it has wires to route or not. The top has about 9.6 times the
slice's area in gcells, and 83% of it is slice, where only the M7 corridors
carry signals.

The same stage on 14 threads, run from a copy of the script in a scratch
folder, finished 10% of the first pass in 13.7 minutes with the same 618
violations, 1.75 times as fast, so the first pass takes about 2.3 hours
there. The stage now pins 14 threads.

To find which fixed objects cost the time, the first pass was started
again on copies of the database with one group of them removed (7 threads
each; the copies were only for measurement):

========================================== =====================================
Removed                                    Worker threads, stack samples
========================================== =====================================
V7 and V8 arrays (5.7 million cuts)        all in fixed-object set-up
V1 arrays of the rails (3.1 million cuts)  all in fixed-object set-up
Top blockages on M2 to M6 over the slices  all in fixed-object set-up
Top blockages on M7                        all in fixed-object set-up
M8 and M9 straps with the V7 and V8 arrays mostly in fixed-object set-up
V6 arrays with the M7 straps               mostly in fixed-object set-up
========================================== =====================================

Each copy was sampled three to six times, 5 to 20 minutes into its first
pass. The router's log is written in blocks, so no copy printed a progress
line before it was stopped, and the samples give no rate. They did not
single out a class of fixed object. The likely reason, not yet measured, is
that each worker's set-up visits every layer of the stack for every fixed
shape near it, the slices' own blockages included, so that its cost follows
the area that the workers cover, routed or not. As the database stands, the
first pass of the top needs about 3.5 hours on 8 threads; the passes after
it revisit only the workers with violations.

What failed or is open after route run 7
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Detailed routing of the top did not complete, so the top has no routed
  database, ECO, GDS, IR map, gate-level simulation, flat timing, scan shift
  on its final netlist or whole sign-off run. The next run starts it on its
  own at the beginning of a session, on every free core.
* Setup misses by 48.9 ps at global route; the ECO list moves the worst
  load, and the stage's repair takes the rest of the band's input paths
  (``u_plane_in.head_data``, -29.3 ps).
* The placement is the placer's snapshot at overflow 0.19 (see above).
* The scan shift script shifts all 72 chains of the scan-stage netlist of
  route run 7 with the routed slice netlist, 61,513 scan flops, in 14
  minutes on one thread. Its first try failed on every top chain, since
  OpenROAD writes the new register names in the chain order file with a
  backslash before each bracket (``load_data_out\[29\]_reg``); the script
  now reads them so.
* An early sign-off run on the global-route database
  (``signoff run signoff/hsd_top.toml --early``) passed lock, placement,
  constrained, exceptions and sdc, with 48,267 timed endpoints.

Route run 8: the load move before routing
-----------------------------------------

A move on the routed top costs a whole detailed-routing pass, so the move of
route run 7 now runs before global routing: ``flow/top/moves.tcl`` lists it,
and ``flow/top/global_route.tcl`` applies it to the tree-stage database with
the procedure that the ECO stage also uses (``flow/top/reconnect.tcl``). In
that database the reset reaches the port gate ``_25126_`` on pin B; repair
had swapped the gate's inputs by global route, which is why route run 7's
trial named pin A. The stage checks again that both nets lead back through
buffers to one driver. Placement and the clock tree are those of route run 7;
only global routing and what follows ran again, on 4 threads, with the flow
of this commit.

=================================== ================ ================
Figure, global-route stage          Route run 7      Route run 8
=================================== ================ ================
Setup WNS / TNS before repair, SS   -121.2 / -12,087 -86.6 / -5,049 ps
Hold WNS before repair, FF          -43.9 ps         -55.3 ps
Setup WNS / TNS after repair, SS    -48.9 / -343.1   +2.8 / 0 ps
Hold WNS after repair, SS / FF      +29.2 / +10.0    +32.0 / +10.0 ps
Overflow                            0                0
=================================== ================ ================

The figures come from ``build/hsd_top/reports/global_route_summary.txt`` of
each run and the row "hsd_top route 8" in ``runs/runs.csv``. The worst setup
endpoint is now a register of the slice merge tree
(``u_slice_merge.gen_node[4].u_node.out_data[50]_reg``, +2.8 ps), followed by
the segment base registers (+3.9 ps); ``m_axis_cand_tvalid`` and the band's
input registers of route run 7 are no longer among the misses.

What sets the pace of detailed routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Route run 7 blamed the workers' set-up of fixed objects. Two measurements
on copies of the route-run-7 global-route database, with 4 threads and the
router stopped after its first pass, say otherwise:

====================================================== =====================
Copy                                                    First pass
====================================================== =====================
All signal and clock nets removed but 20 two-pin nets   64 s, 0 violations
The same, with the eight slices removed as well         64 s, 0 violations
Clock nets only (639 nets, tree and leaves)             10% in 4 min 13 s
                                                        (94 violations),
                                                        20% in 6 min 49 s
                                                        (612 violations)
====================================================== =====================

With no nets the router crosses the whole die in about a minute, slices or
not, so fixed objects are not what costs the time: the nets are. The clock
nets alone, 2% of the nets, take about 9% of the full pass's thread time for
the first 10% (17 against 192 thread-minutes) and already raise 612
violations by 20%.

A third copy kept only the 2,132 nets whose pins all lie between x = 60 and
140 um (the first column's corridor, the band below it and the slice edges
beside it), 6% of the nets. On 2 threads its first 10% took 34 minutes
(68 thread-minutes, 140 violations), about the share of the full pass that
its nets would suggest. Stack samples of that copy again found the worker
threads in the set-up of fixed objects, down to the layer's spacing lookup
(``frLayer::getMinSpacingValue``), which the set-up calls at grid points
near each fixed shape. So the set-up is dear only in workers that have
nets to route, and there it visits the grid points of every fixed shape in
the worker. Which shapes dominate (the slices' obstructions on M1 to M6,
which are large merged rectangles, or the grid's straps and via arrays) is
not measured: a copy without the slices could not be routed, since its nets
lost the guides to the slice pins (``DRT-0222``).

Since the router saves nothing until it ends, the stage now caps it at
three passes (``route_passes`` in ``flow/top/route.tcl``), so that a run
ends within a session; the violations left are counted and listed, and a
marker report is written after every pass.

Detailed routing of route run 8
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make route-top`` started at once on the new global-route database, with
14 threads. Pin access took 3 minutes 2 seconds. The router's log, written
in blocks, showed the first pass as::

    Completing 10% with 700 violations.      elapsed time = 00:15:50
    Completing 20% with 16073 violations.    elapsed time = 00:29:13
    Completing 30% with 21728 violations.    elapsed time = 00:46:48
    Completing 40% with 26153 violations.    elapsed time = 01:02:20

and nothing more by the time this record was written, 4 hours 20 minutes
after the pass began: the second half of the pass runs slower than the
first. The router takes its workers column by column from the west, so the
jump of 15,373 violations between 10% and 20% (x = 68 to 136 um) falls on
the first column's M7 corridor (x = 76 to 123 um); later corridors add
fewer. The marker report of the first pass (``route_drc.rpt``, one a pass)
has not been written yet, so the kinds of violation are not known.

What failed or is open after route run 8
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Detailed routing of the top has not completed; the run goes on. The top
  therefore still has no routed database, ECO, GDS, IR map, gate-level
  simulation, flat timing, final-netlist scan shift or whole sign-off run.
* The cost of the first pass lies in the set-up of fixed shapes in workers
  with nets; which shapes dominate is not measured. The violations of the
  first corridor are not yet explained.
* The placement is still the placer's snapshot at overflow 0.19.
* With repair off in the ECO list, a miss on the routed top will be listed,
  not repaired, until a routed ECO costs less than a whole first pass.

Route run 9: rebuilt from a clean build area, and the slice's routing view
--------------------------------------------------------------------------

The build area of route run 8 was lost with its machine, so this run rebuilt
both levels from the committed files (commit ``efea02e`` for the slice,
``6ddceb8`` for the top). The slice came out the same to the digit: its ECO
2 database again reads +27.8 ps setup and +9.1 ps hold at FF with 124 cells
changed, and its whole sign-off run (``signoff run signoff/hsd_slice.toml
-j 4``) again ends in ``SIGNOFF PASS hsd_slice`` with 28 checks passed,
+29.4 ps setup and +9.1 ps hold. The slice stages took 65 minutes to route,
57 for the ECO and 60 for the sign-off run, on 6 threads beside the
experiments below.

The top's placement and clock tree are those of route run 7 to the digit
(placed setup -449.7 ps, +9.3 ps after the tree, 34,386 cells), since the
rebuilt stages read the same netlist and views.

Why the top's first pass was slow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While the slice was rebuilt, an approximate top was built beside it in a
scratch work tree: the same RTL and flow, with an abstract written from the
placed slice (the same pins and outline, but few obstructions, since nothing
was routed) and the provisional timing views. It was routed globally without
repair, and the first pass of detailed routing was timed on copies of that
database. The machine carried 10 to 19 threads of other work throughout, so
the times compare only roughly.

========================================== ========== ==================================
Copy (3 threads, first pass)               10% after  Stack samples of the workers
========================================== ========== ==================================
Abstract of the placed slice (database)    7.8 min    grid set-up, maze search, queues
The same without the supply shapes on V6   6.1 min    not sampled
to M9
Hand-off abstract of the routed slice      over 37    all three workers in
(read as LEF and DEF)                      min, then  ``initMazeCost_fixedObj``, five
                                           stopped    samples out of five
Routing view of the hand-off abstract      12.3 min   not sampled
(read as LEF and DEF, see below)
========================================== ========== ==================================

The routed slice's abstract holds about 7,500 obstruction rectangles a slice
on M2 to M6 (M3 1,738, M4 2,528, M5 2,234), long slabs from the merged
wiring, against about 500 in the placed slice's. A worker over a slice with
nets to route, in an M7 corridor, sets up the spacing cost of each of them
at its grid points on every layer, and that set-up took the whole worker
time. The top blocks M2 to M6 over every slice but for a 1 um strip along
its pin edge (``flow/top/floorplan.tcl``), so inside that blockage those
obstructions add nothing to what the router may use.

The top now reads a routing view of the abstract (``flow/top/routing_view.py``,
run where ``flow/top.mk`` copies the views): on M2 to M6 each obstruction is
clipped to the pin strip and one rectangle covers the rest of the slice. The
union of obstructions on each layer is unchanged. The hand-off abstract is
not changed, and the top's sign-off configuration now names it rather than
the top's copy. With the routing view the copy reached 10% in 12.3 minutes
and 20% in 34.9 minutes (19,398 violations), against 7.8 and 29.0 minutes
with the placed slice's abstract (18,056 violations).

The router's progress lines do not count the die from the west. A copy that
kept only the 3,567 nets whose pins all lie in the first column
(x = 0 to 170 um) raised new violations at 40% and again at 90% of the pass,
where no such net lies if the share were of the die's width. The jump that
route run 8 put on the first column's corridor is therefore not located.

Where the violations come from
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========================================== ===============================
Copy of the approximate top                First pass
========================================== ===============================
The 3,567 nets of the first column alone   27.3 min on 4 threads, 2,127
                                           violations at its end
The 521 nets that leave the first column   62 violations at 30%, stopped
Every net (36,062)                         71,048 violations at 90%,
                                           158.6 min on 3 threads
========================================== ===============================

The copy with every net ended its first pass after 3 hours 17 minutes on 3
threads (9.4 CPU hours) with 90,139 violations, nearly all on the layers of
the cell areas and almost none in the M7 corridors:

=============== ====== ====== ====== ===== ===== ======== ===
Kind            M2     M3     M4     M5    M6    V2 to V6 M7
=============== ====== ====== ====== ===== ===== ======== ===
Short           13,766 7,734  6,611  1,407 2,050 1,552    49
End-of-line     13,968 9,879  11,593 3,163 1,078 0        120
keep-out and
end-of-line
Metal spacing   2,093  3,189  1,636  528   244   0        34
Cut spacing     0      0      0      0     0     4,687    0
Recheck, corner 2,095  1,562  660    262   117   0        8
=============== ====== ====== ====== ===== ===== ======== ===

(M1 has 54 more.) Neither the column's own nets nor the nets between
columns raise the violations alone: they come where all nets meet, in the
cell areas, and most of all in the south band.
Counted from the global route of route run 9, the nets that cross a vertical
line through the band on a horizontal layer are:

========== ======= ======= ======= ====================================
x (um)     M2      M4      M6      Largest groups
========== ======= ======= ======= ====================================
100        66      218     159     column foot 0, spine stages
330        317     335     185     top-level logic, repair buffers
520        402     322     281     top-level logic, column feet
560        474     473     293     top-level logic, repair buffers, feet
650        235     255     256     repair buffers, column foot 3
========== ======= ======= ======= ====================================

The band is 32.7 um of rows, which hold about 790 free M2 tracks (the rails
take one in seven and a half), 680 on M4 and about 430 on M6 beside the straps. At
x = 560 um the global router fills 60%, 70% and 68% of them with nets that
cross the line, before the short wiring and pin access of the cells there,
and it does so with no track reserve. Counting each net's guide once a gcell,
about 5,800 gcells of the band on M2, 4,000 on M4 and 4,400 on M6 carry more
guides than the gcell has tracks.

A global route of the approximate top with a band reserve (0.3 on M2, 0.2 on
M3, M4 and M6, 0.1 on M5, by ``set_global_routing_region_adjustment`` over
the band only) had not removed its overflow after 21 extra iterations and 45
minutes, where the same route without it ended in 4.3 minutes. The band does
not hold the horizontal wiring that the design puts there with any room to
spare, so the fix lies in the placement of the band's logic or in the
floorplan, not in router settings. The 2:1 die and the slice height fix the
band at 32.94 um; a slice at 53% utilization, 160.704 um wide, would make the
die 677.808 x 338.850 um and leave a band of 15.66 um, under the floorplan's
25 um minimum.

Global route of route run 9
~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the routing view, global routing ran again from the clock-tree database,
the load move of route run 8 included. It routed without overflow, but
setup came out -74.1 ps at SS after repair (-94.4 ps before), against +2.8 ps
in route run 8, and the stage wrote ``global_route_rejected.odb`` rather than
its database, as its -50 ps limit asks. Hold is +10.0 ps at FF. The worst
paths run from ``busy[4]_reg`` in the band to ``u_plane_in.head_data[245]``
to ``[251]``, through three long band wires (128.7, 99.7 and 181.8 ps, the
last driven by a BUFx4 clone of repair). Only the slice's view changed
between the two runs, and the global route already differs before repair
(-94.4 ps against -86.6 ps), so the routing view changed how the global
router rated some gcells; which ones (the likeliest are those across the
edge of the pin strip, where the clipped obstructions now meet the cover)
is not traced. Repair then took another course through the band.

Detailed routing of a copy of the rejected database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

To measure the routing view on the real top, a copy of
``global_route_rejected.odb`` was routed in detail outside the flow, with the
stage's layers and pass cap on 12 threads. It is an experiment: the flow has
no routed database of this run, and nothing below enters a sign-off figure.
Pin access took 4.3 minutes, and the first pass read, against route run 8
on 14 threads::

                                              this copy    route run 8
    Completing 10% with    593 violations.    4 min 57 s   15 min 50 s
    Completing 20% with 15,284 violations.   12 min  5 s   29 min 13 s
    Completing 30% with 21,054 violations.   19 min  3 s   46 min 48 s
    Completing 40% with 25,438 violations.   25 min 40 s   62 min 20 s
    Completing 50% with 36,503 violations.   32 min 57 s   not reached
    Completing 90% with 57,803 violations.   55 min 18 s   not reached

and the pass ended after 62.9 minutes (10.6 CPU hours) with 73,421
violations, where route run 8 had not ended it after 4.3 hours. The CI run
of commit ``b72e492`` shared the machine for its first 14 minutes. By layer,
as in the approximate top, the violations lie in the cell areas:

=============== ====== ====== ====== ===== ===== ======== ===
Kind            M2     M3     M4     M5    M6    V2 to V6 M7
=============== ====== ====== ====== ===== ===== ======== ===
Short           10,695 5,923  4,725  1,048 1,345 1,257    66
End-of-line     12,416 8,266  9,675  2,450 671   0        83
keep-out and
end-of-line
Metal spacing   1,757  2,754  1,399  401   169   0        23
Cut spacing     0      0      0      0     0     3,522    0
Recheck, corner 2,302  1,585  479    240   120   0        8
=============== ====== ====== ====== ===== ===== ======== ===

(M1 has 42 more.) The second pass had reached 10% in 3.4 minutes when this
record was written; the copy's later passes, and its result, are not part of
it.

What failed or is open after route run 9
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The global route misses setup by 74.1 ps at SS, so the flow's stage holds
  detailed routing back and the top has no routed database, ECO, GDS, IR
  map, gate-level simulation, flat timing, final-netlist scan shift or whole
  sign-off run. The worst paths carry a control signal from ``busy[4]_reg``
  across 160 um of band and back to the head registers of ``u_plane_in``,
  which follow the input pins along the whole edge.
* The south band is full of horizontal wiring: the first pass of detailed
  routing leaves about 73,000 violations, nearly all on M2 to M4 in the cell
  areas. The band's placement or the floorplan must change; router settings
  did not help (the band reserve did not converge).
* Why the routing view changed the global route before repair is not
  traced.
* The placement is still the placer's snapshot at overflow 0.19.
