Integration notes
=================

``hsd_top`` is the harmonic-sum detector as one hard block. It is a 2:1
rectangle that holds eight hardened ``hsd_slice`` partitions in two rows of
four, a spine of column registers between the rows, and a band along the south
edge with the port registers and the top's interface units. Every signal pin
is on the south edge, which abuts the HBM controller, and the supply enters
from bumps over the whole die. The function, the registers and the record
formats are given in the interface definition, and the derivations in the
specification.

The floorplan is being rebuilt at the 53% partition utilization. The sizes,
pin positions and bump positions in these notes come from the floorplan
scripts for the 53% outline. Timing, power and IR figures come from runs on
the previous outline, in which the slice was 155.520 um high, and each names
its run. They will change once both levels have been rebuilt. The block is not
signed off (section Estimates and open items).

Outline
-------

============================ ================================================
Item                         Value (floorplan scripts, 53% outline)
============================ ================================================
Slice                        169.344 x 146.880 um, die area 24,873 um2
Top die                      712.368 x 356.130 um, die area 253,696 um2
Across the die               Four slices and three channels of 11.664 um
Up the die                   South band of 50.220 um, south row, spine of
                             11.880 um, north row, margin of 0.270 um
South row (slices 0 to 3)    R0, lower edge at y = 50.220 um
North row (slices 4 to 7)    Flipped (MX, FS in DEF), lower edge at
                             y = 208.980 um
Column c (slices c and c+4)  West edge at x = 181.008 c um
============================ ================================================

The slice row fills the width of the die, so the die has no side strips. The
north row is flipped so that the pins of every slice face the spine. One row
of sites stays free at the south and north edges, so that the outer rails keep
their vias.

Pins on the south edge
----------------------

All 591 signal pins stand on the south edge on M5, in the order of the port
table of the interface definition (section Ports of hsd_top). That order is the
HBM controller's bit order. Within each bus, bit 0 is at the west end and the
bits ascend to the east. The plane input is centred on the die under the four
columns, and the other interfaces follow it to the east. Each pin is 0.024 um
wide and 0.480 um deep, on an M5 track.

=========================================== ===== ========== ===================
Ports, west to east                         Pins  Pitch (um) x (um)
=========================================== ===== ========== ===================
``s_axis_plane_*``, tdata[0] to [255],      263   1.392      173.820 to 538.524
then tvalid, tready, tlast, tdest, tuser
``m_axis_cand_*``, tdata[0] to [63], then   67    0.432      540.972 to 570.684
tvalid, tready, tlast
``s_axil_*``, awaddr first, rready last     106   0.432      573.132 to 620.172
tck, tms, tdi, tdo, trst_n                  5     0.432      622.620 to 624.348
``scan_in[0:71]``, ``scan_out[0:71]``,      146   0.432      627.084 to 692.316
scan_enable, test_mode
clk, rst_n, axil_clk, axil_rst_n            4     0.432      694.764 to 696.060
=========================================== ===== ========== ===================

The positions are pin centres from the die's south-west corner, as the top's
floorplan places them (the version 1.0 candidate). Each pin stands on the M5 track nearest
its place that keeps 0.1 um from every M5 strap pair of the grid, so the
plane input keeps its 1.392 um pitch only between strap pairs, and the other
interfaces run on from clear track to clear track. Read the exact positions
from the top's LEF. Place the controller so that its bit k faces the pin of
the same index, and the buses run straight across the boundary without
crossing. This holds for the block placed R0. A mirror about the vertical
axis (MY) reverses the order, and any other orientation takes the pins off
the controller's edge. The pin script (``flow/top/pin_order.tcl``) reads the
port table itself, so a controller with another order needs the table
reordered and the floorplan built again.

The 712.368 um edge holds 14,841 M5 tracks, 25.1 for each pin. The plane
input takes every 29th track, the widest pitch that leaves room for the other
interfaces east of it. The others take every ninth track, with 2 um between
interfaces.

Clocks
------

========= ========= ======================================= =======================
Clock     Port      Source                                  Drives
========= ========= ======================================= =======================
clk       clk       Chip clock, one-eighth of the 8.0 Gb/s  Core, slices, memory
                    HBM3E pin rate                          BIST, chains 0 to 70
axil_clk  axil_clk  clk divided by two outside the block    AXI4-Lite port logic,
                                                            chain 71
tck       tck       JTAG clock, asynchronous to both        TAP
========= ========= ======================================= =======================

You derive ``axil_clk`` by dividing ``clk`` by two outside the block. Each
rising edge of ``axil_clk`` must reach its pin inside a fixed window after the
``clk`` edge that it comes from, as that edge reaches the ``clk`` pin, at every
corner and in every mode. The design uses only the rising edge of
``axil_clk``. The constraints create ``axil_clk`` on its port with the ends of
the window as its early and late source latency, and they time every path
between the two clocks as one synchronous pair. No synchronizer stands between
them. The late end of the window adds to the hold requirement of the paths
from ``clk`` to ``axil_clk`` and comes off the setup time of the paths from
``axil_clk`` to ``clk`` (the specification, section Clocks, derives both
margins). An edge outside the window is covered by no timing run. In shift
mode both clocks run at the shift period from their pins and keep the same
window, so you drive them from one source there as well.

``tck`` is asynchronous to both. The BIST run bit and done cross between
``tck`` and ``clk`` through two-flop synchronizers. The TAP captures the 64
fail flags and their OR without a synchronizer, and only while the
synchronized done is 1, when the flags do not change, so a chip-level CDC run
can waive those 65 paths as qualified by done. The constraints bound every
path between ``tck`` and ``clk`` to one ``clk`` period without a hold check.

The top builds its own clock trees, so each clock reaches its port registers
some time after its pin. The port budgets count from that arrival (section
Port timing), and the logic outside must be clocked to match it. The
sign-off run of the version 1.0 candidate (commit ``22c6144``) gives, on the extracted
layout, in the func and bist modes:

========= =============== =============== ==================================
Clock     Insertion at SS Insertion at FF Worst port register from the
                                          mean, SS and FF
========= =============== =============== ==================================
clk       893.4 ps        583.9 ps        16.5 and 13.6 ps
axil_clk  792.9 ps        506.0 ps        6.1 and 5.4 ps
tck       190.1 ps        122.4 ps        63.5 and 33.0 ps
========= =============== =============== ==================================

The insertion delay is the mean arrival from the pin at the clock's port
registers (593 for ``clk``, 80 for ``axil_clk`` and 92 for ``tck`` in func).

Resets
------

The three resets are active low, and each can be used alone. ``rst_n`` and
``axil_rst_n`` assert asynchronously and are released through a two-stage
reset synchronizer in their own clock domain, which keeps the reset asserted
until the second clock edge after the pin rises. The core flip-flops have
synchronous reset, because the kit's scan flip-flops have no reset pin. The
clock must therefore run for a reset to reach them, and a pulse shorter than
one period is enough (the testbench's resets run pulses ``rst_n`` for 0.4 of a
period). The slices receive ``rst_n`` from the top, synchronized and
registered. ``trst_n`` clears the TAP directly, and its release is timed
against ``tck`` like ``tms`` and ``tdi``.

============== ================================================================
Reset alone    Effect
============== ================================================================
``rst_n``      Every ``clk`` register returns to its reset value. The slices
               become empty (their tiles are lost, the bank contents stay but
               are not used), the pass queue is emptied, the search registers
               return to 0 and memory BIST stops. ``s_axis_plane_tready`` and
               ``m_axis_cand_tvalid`` stay 0 until the release completes. A
               pass whose records are being sent ends without its trailer.
               AXI4-Lite accesses that reach the core registers meanwhile get
               SLVERR and have no effect.
``axil_rst_n`` Only the AXI4-Lite port logic is reset. Every ready and valid
               output of that port is 0 while the reset is low. An access in
               progress is dropped without a response, and a PASS_START held
               at that moment starts no pass. Search registers, passes already
               started and tiles are kept.
``trst_n``     The TAP returns to Test-Logic-Reset with IDCODE selected. A
               running memory BIST stops, and the banks return to functional
               use. Five ``tck`` cycles with ``tms`` at 1 do the same.
============== ================================================================

No port accepts a transfer while the logic behind it is in reset. After a
reset ends, the first transfer offered is held by its handshake until the port
is ready, and it is never lost. Hold ``trst_n`` low at power-up, or clock five
``tck`` cycles with ``tms`` at 1, so that the TAP starts in Test-Logic-Reset.
With ``test_mode`` at 1 both reset synchronizers pass their pin straight
through, so that a tester drives the core resets directly.

Port timing
-----------

Every port budget counts from the mean clock arrival at the block's port
registers, not from the clock pin. An input budget is the part of the cycle
that the logic outside takes before the pin, and an output budget is the part
that the logic outside needs after the pin. Every minimum delay is 0, so a
signal must not change at an input before the clock has reached the port
registers, and the logic outside may need no hold time beyond that arrival.
The constraints assume the input driver and output load listed in Figures to
meet, where each interface's budget is given in picoseconds and as a share of
its clock's period.

Note the following about particular ports:

* The plane, candidate and AXI4-Lite interfaces keep their budgets in
  picoseconds in shift mode.
* ``tdo`` changes on the falling edge of ``tck``, so the logic outside
  captures it on the next rising edge. ``tms``, ``tdi`` and ``trst_n`` are
  timed against the rising edge.
* The scan data ports are timed against their chain's clock, so
  ``scan_in[71]`` and ``scan_out[71]`` count from ``axil_clk``. The functional
  and BIST constraints cut them, because the chains shift only in shift mode.
  The flow still repairs their hold in every mode, since their minimum budget
  is the same in each.
* ``scan_enable`` and ``test_mode`` are static in each mode (case analysis)
  and are also timed as ``clk`` inputs.
* ``rst_n`` and ``axil_rst_n`` are unclocked. Only the wire from the pin to
  the first synchronizer stage is bounded, and it has no hold check.

Power and bumps
---------------

The block has one supply domain with the rails VDD and VSS. Its grid runs
from the bump pads on M9 down to the cell rails, and the slices' grid ends in
M6 straps, which are their supply pins.

======= ========================================== ============================
Layer   Top (band, spine and over the slices)      Slice
======= ========================================== ============================
M1, M2  0.018 um rails on every row of the band    0.018 um rails on every row
        and spine
M4      None                                       Bank supply bars, crossed by
                                                   M5 straps at 4.32 um
M5      0.120 um straps, 5.4 um pitch              0.120 um straps, 5.4 um
                                                   pitch
M6      0.288 um straps, 5.4 um pitch, and one     0.288 um straps, 5.4 um
        more pair in the band's top rows, 0.5 um   pitch, the supply pins
        below the slices' keep-out
M7      0.544 um straps, 5.44 um pitch; over a     None
        slice VDD and VSS 0.072 um apart, one pair
        astride the slice's middle
M8      1.6 um straps, 5.4 um pitch, whole die     None
M9      1.6 um straps, 5.4 um pitch, whole die,    None
        the bump pads
======= ========================================== ============================

Each pitch is that of one net, and the VDD and VSS straps of a layer alternate.
From a bump the supply runs down the M9 and M8 straps (V8 cuts at 0.114 um
pitch) and V7 to the M7 strap pairs, and from each M7 strap through a V6 array
(cuts at 0.078 um pitch) onto every slice M6 strap of its net that it crosses.
The slice's own M5, M2 and M1 take it on to the cells. Over each slice the M7
pairs follow the slice's own origin, so every slice, mirrored or not, sees the
same feed points, and one pair stands astride the slice's middle (84.672 um
from its west edge). Over the north row and over the south row outside its
corridors every pair is drawn. Inside each M7 corridor only every second
pair is kept, one every 10.88 um and always the middle one, so that the slice
below keeps a feed point there as well (section Slice abstract). The band under
a corridor keeps every pair: the corridor's blockage starts at its foot, the
band's top edge. The band's top rows, where the corridors' foot buffers and
the band's clock leaves stand, get an M6 pair of their own, since the regular
pitch leaves its last pair 4.6 um below the band's top and the next in the
slices' keep-out. That pair is the top's hot-spot fix: the grid stage
(``flow/top/pdn.tcl``) builds the regular grid and the hot-spot stage
(``flow/top/hotspot.tcl``) the grid with the pair, and writes the shapes that
it adds to ``hotspot_shapes.txt``, so that ``make ir-before-top`` can map the
final layout without them (on the version 1.0 candidate: 2.16% VSS at 1.25
times the virus power in the band's top rows under column 3, against 1.82%
there with the pair). The sign-off
IR check draws a slice's current from the middle of each of its M6 supply
pins, and without a V6 there the top's drop at a slice read 2.02%.

Bumps stand at the bump pitch in a checkerboard of VDD and VSS, centred on the
die. ``flow/top/grid.tcl`` places them, with as many columns as fit the die's
width less one pad and as many rows as fit the height that the M9 straps of
both nets span (about 3.2 to 353.1 um, since each M9 strap ends at the last M8
strap of its net). For the 53% outline that gives 14 columns and 7 rows, 98
bumps, 49 on each net:

=========== =======================================================
Item        Value (floorplan scripts, 53% outline)
=========== =======================================================
Columns     x = 31.184 + 50 i um, i = 0 to 13
Rows        y = about 28.1 + 50 j um, j = 0 to 6 (centred on the straps)
Net         VDD where i + j is even, so the south-west bump is VDD
Pad         One M9 pin on every strap of its net that runs under
            the whole pad, two or three a pad
=========== =======================================================

Place the chip's supply bumps on these pads. The flow stops when a bump finds
no strap of its net under its pad. ``flow/top/bumps.tcl`` then writes the top's
sign-off sources from the pads, three feed points along each pad pin.

At 1.25 times the die power on test=virus of the version 1.0 candidate's sign-off run
(436.5 mW) and 0.7 V, the die draws about 0.78 A, about 16 mA for each of the
49 VDD bumps (estimate).

IR drop budget
--------------

The specification limits the static drop to 3% per rail, VDD and VSS, at 1.25
times the power-virus power, for both levels together, because the drop
inside a slice adds to the drop of the top's grid above it. Static drop is
linear in current, so each level is checked at the virus power itself against
its share divided by 1.25. The top takes two thirds of the limit and each
slice one third. Sign-off checks each level against its own share and does not
check the sum. The percentages are of the supply at the typical corner
(0.7 V).

The top's analysis feeds VDD and VSS at the bump pads, so the drop in the
bumps, the package and the board lies outside this budget and belongs to the
chip's own. The slice's analysis feeds the slice where the top's V6 arrays land
on its M6 pins, as a south-row slice sees them beside its column corridor,
which is the less well fed of the two rows. Those points are written from the top's grid
(``make power-sources``), so they too follow the 53% outline once the top's
grid is rebuilt.

======= ================= ==================== ==================== ======
Level   Run               VDD at virus power   VSS at virus power   Result
======= ================= ==================== ==================== ======
Slice   Release sign-off  0.55% (3.82 mV)      0.72% (5.01 mV)      Pass
Top     Release sign-off  1.49% (10.4 mV),     1.49% (10.4 mV),     Pass
                          in ``u_slice_5``     in ``u_slice_1``
======= ================= ==================== ==================== ======

Both are from the sign-off runs of the version 1.0 candidate (commit ``22c6144``), against
0.8% for the slice and 1.6% for the top. At 1.25 times the virus power the
two worst drops come to 0.89% and 1.86% on VSS, 2.75% added together against
the specification's 3%, though they do not lie at the same place. The top's
worst points are the middle points of two slices, where the top's V6 arrays
land on the slice's M6 pins.

Test access
-----------

Scan
~~~~

The detector has 72 scan chains, each with its own ``scan_in[i]`` and
``scan_out[i]`` port and each holding flip-flops of one clock. The reset and
clock-crossing synchronizers and the TAP are left off the chains (100
flip-flops at the top).

=============== ========== ========= ===============================================
Chains          Owner      Clock     Flip-flops
=============== ========== ========= ===============================================
8k to 8k+7      Slice k    clk       856 or 857 a chain, 6,853 a slice
64 to 70        Top        clk       943 or 944 a chain, 6,606 in all
71              Top        axil_clk  83
=============== ========== ========= ===============================================

There are 61,513 scan flip-flops in all, and the longest chain (944) loads in
944 shift cycles, 9.4 us at 100 MHz. A slice's chain ends run from its pins
straight to the south-edge ports, through the scan corridor, with no register
between. Each level's scan stage writes its chain order (``scan_chains.txt``
in the level's build folder), which you need to map test patterns onto the
chains. The project has no test patterns of its own.

To shift:

#. Set ``test_mode`` to 1. It holds every clock gate open and passes the core
   resets around their synchronizers.
#. Set ``scan_enable`` to 1. The scan multiplexers shift only when both are 1,
   so a stray ``scan_enable`` in functional use has no effect.
#. Clock ``clk`` and ``axil_clk`` together at the shift period, ``axil_clk``
   inside its window after ``clk``, and present ``scan_in`` and sample
   ``scan_out`` within the scan port budgets.

The shift constraints give both clocks the shift period and set ``test_mode``
and ``scan_enable`` to 1 by case analysis, with ``tck`` and the functional
port budgets unchanged. Capture (``test_mode`` at 1, ``scan_enable`` at 0) is
not a timed mode. In functional use tie ``test_mode`` and ``scan_enable`` to
0. The scan shift simulation (``scripts/scan_shift.py``) shifts 96 random bits
through every chain of the final netlists with ``test_mode``,
``scan_enable``, ``rst_n`` and ``axil_rst_n`` at 1, ``trst_n`` at 0 and both
clocks from one source. Before it shifts, the script traces every chain and
fails on a chain of more than 1,000 flip-flops, or on one whose flip-flops
trace back through buffers, inverters and clock gates to more than one clock
port. On the final netlists of the release run (commit ``a7dfd4e``) both
levels pass all three checks. The slice has 8 chains of 856 or 857
flip-flops, all on ``clk``. The top has 72 chains with 61,513 flip-flops in
all, the slices' included: the longest holds 944, chains 0 to 70 are on
``clk`` and chain 71 (83 flip-flops) is on ``axil_clk``. Every chain of both
levels shifts.

TAP
~~~

The TAP follows the IEEE 1149.1 state machine, with a 4-bit instruction
register that captures 0b0001. ``trst_n`` resets it asynchronously.

============ ====== ======== =======================================================
Instruction  Code   DR bits  Use
============ ====== ======== =======================================================
IDCODE       0b0001 32       Reads 0x14853001. Selected after reset
BIST_CTRL    0b0100 1        Bit 0 is run. Update-DR writes it, Capture-DR reads it
BIST_STATUS  0b0101 66       [0] done, [1] any fail, [65:2] fail flag of bank 8k+n
                             (slice k, bank n). Read-only
BYPASS       0b1111 1        Every code not listed selects BYPASS as well
============ ====== ======== =======================================================

The TAP has no boundary-scan register and no SAMPLE/PRELOAD or EXTEST
instruction.

Memory BIST
~~~~~~~~~~~

Memory BIST runs March C- on all 64 banks in parallel at core speed (w0, up r0
w1, up r1 w0, down r0 w1, down r1 w0, r0, with all-zero and all-one words). It
takes 2,560 ``clk`` cycles, and the timed BIST mode has the functional clocks.
To run it:

#. Keep ``clk`` running at its functional period.
#. Select BIST_CTRL and write 1. After ``rst_n`` a march starts only when run
   is written 0 and then 1 again. Starting the march makes every slice empty,
   stalls the plane input and aborts every pass that has not sent its trailer
   (each still ends with one trailer). A PASS_START written during the march
   gets SLVERR.
#. Wait for the march. You can also poll STATUS[25] (BIST done) over
   AXI4-Lite.
#. Select BIST_STATUS and shift out its 66 bits. The fail flags are valid once
   done is 1.
#. Select BIST_CTRL and write 0 to return the banks to functional use, then
   load new tiles before the next pass.

``rst_n``, ``trst_n`` and Test-Logic-Reset also end the march.

Slice abstract
--------------

The slice is placed as an abstract (``hsd_slice.lef``) with its pins and its
wiring as merged obstructions. No layer is blocked whole and nothing is
bloated, so the top sees the tracks that the slice leaves free. The abstract
stage stops if any shape lies above M6. The abstract also carries the cells'
threshold implant layers as obstructions.

======= =================================== ===========================================
Layer   In the slice abstract               What the top does over a slice
======= =================================== ===========================================
M1      Obstructions of cells and rails     Nothing. The top routes from M2
M2-M6   Obstructions of the slice's wiring, Blocked over the whole slice except a
        408 signal pins on M5 at the spine  1.0 um strip along the pin edge, so the
        edge, VDD and VSS pins on M6        top only reaches the pins there. Also
                                            blocked in the channels between the
                                            columns, outside the spine
V6      Nothing                             V6 arrays onto the M6 supply pins
M7      Nothing                             South row: signals only in the column and
                                            scan corridors, strap pairs elsewhere.
                                            North row: strap pairs only
M8, M9  Nothing                             Supply straps and bump pads, no signals
======= =================================== ===========================================

Because M2 to M6 are closed over the slices and in the channels, every net
between the band and the spine climbs over its column's south-row slice on M7.
The north-row slices face the spine, so no top net crosses them. Each
south-row slice has two corridors, set by the floorplan from the slice's pins:

========= ============================================ ======= ====== ==================
Corridor  Nets                                         Width   Tracks Position (from the
                                                                      slice's west edge)
========= ============================================ ======= ====== ==================
Column    466 that reach only this column's two        59.0 um 922    47.5 to 106.5 um
          slices, at 60% track use, plus strap pairs
Scan      32 chain ends that run straight to a top     7.7 um  120    156.3 to 164.0 um
          port, with a 1 um margin each side
========= ============================================ ======= ====== ==================

The positions are those of the version 1.0 candidate's floorplan, where the floorplan
scripts place the corridors over the slice's pins.

The top routes against a routing view of the abstract
(``flow/top/routing_view.py``), in which every M2 to M6 obstruction is clipped
to the pin strip and one rectangle covers the rest of the slice. The union of
obstructions on each layer is unchanged, and the top's sign-off compares the
layout with that view. The hand-off abstract is not changed.

Hand-off files
--------------

=========================================== =============================================
File                                        Content
=========================================== =============================================
``build/hsd_top/final.gds``                 Layout, the slice's own GDS merged, the banks
                                            as black boxes
``build/hsd_top/final.def``, ``final.v``,   Placed and routed top, its netlist (the
``final.spef``                              slices as instances) and parasitics
``build/hsd_slice/final.v``, ``final.spef`` Slice netlist and parasitics, for flat timing
``build/hsd_slice/views/``                  Slice abstract and its SS, TT and FF timing
                                            views
``constraints/hsd_top/``                    Constraints of the func, bist and shift modes
``build/*/scan_chains.txt``                 Chain order of each level
=========================================== =============================================

``make handoff`` collects every view of both levels into ``build/handoff``
with a manifest: GDS, LEF, netlist, Liberty and SPEF at SS, TT and FF, and a
stand-alone SDC for each mode. The top's LEF and Liberty are written there
from its final database. The slice's views come as a late copy for setup and
an early one (``_min``) for hold at each corner, because one clock-to-output
arc per pin cannot hold both a pin's longest and shortest path. Read them
with ``read_liberty -max`` and ``-min``. The top's own Liberty is the plain
model, with one arc per pin and no OCV inside its setup and hold arcs, so
time the chip's paths into and out of the top flat where hold is close.

Estimates and open items
------------------------

The bank (``fakeram_256x64``) has a typical view only, derated by 10% early
and late in place of corners. Every path through a bank rests on that view, so
the slice's setup and hold figures, its timing views and every top or flat
timing figure through a bank are estimates. The bank's Liberty also gives its
power (1.345 pJ on each clock edge and 129 uW of leakage), so the virus power
and both levels' IR drops rest on it too. The virus reaches 70.0% of
bank-cycles by chip enable, not every bank in every cycle (no workload can
pass 79.0% within the frozen RTL), and the bank power is counted at its
clocked figure because every bank clock runs (design review, rows 14 and
28). The die power of the specification's first sheet, its current per
bump and the current per bump given above are estimates as well.

Both levels of the version 1.0 candidate (commit ``22c6144``) end their
sign-off runs in SIGNOFF PASS, with the release bars too. Two rows of the
project's own stay open:

* ``flat_timing``: flat timing finds 66 pins of the slices' test inputs
  (``scan_in``, ``test_mode``, ``scan_enable``) over the kit's 320 ps slew
  limit at SS, the worst 2,770 ps behind ``scan_in[3]`` of ``u_slice_0``.
  Neither level's sign-off sees these pins, since the slice's timing view
  sets no limit on them (design review, row 36). The repair changes the
  slice's views, and with them the whole top.
* ``virus``: the bank accesses described above.

Figures to meet
---------------

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Figure
     - Value
     - Checked by
   * - Core clock ``clk``
     - 1.0 ns in func and bist, 10 ns in shift
     - Sign-off of both levels (sdc, slack)
   * - AXI4-Lite clock ``axil_clk``
     - ``clk`` divided by two, 2.0 ns in func and bist, 10 ns in shift
     - hsd_top sign-off (sdc, slack), as a clock related to ``clk``
   * - ``axil_clk`` window
     - Rising edge at its pin 0 to 100 ps after the ``clk`` edge at its pin,
       at every corner and in every mode
     - Source latency in every mode's constraints, hsd_top sign-off (slack)
   * - JTAG clock ``tck``
     - 20 ns in every mode, asynchronous
     - hsd_top sign-off (slack, crossings)
   * - Clock uncertainty
     - 30 ps for setup, 10 ps for hold, every clock
     - Sign-off (sdc)
   * - On-chip variation
     - 5% early and late on cells and nets, 10% on the bank's cells
     - Sign-off (sdc)
   * - Corners
     - Setup at SS (0.63 V, 100 C) with OCV, hold at SS and FF
     - Sign-off (slack at SS, TT and FF), ``scripts/flat_timing.tcl``
   * - Port registers
     - Within 5% of the period or 30 ps of the mean clock arrival
     - Sign-off (clocks)
   * - Port drive and load
     - Inputs driven by BUFx4_ASAP7_75t_R, 5 fF on every output
     - hsd_top sign-off (sdc)
   * - ``s_axis_plane_*``
     - 450 ps in and out (45% of ``clk``), minimum 0
     - hsd_top sign-off (sdc, slack)
   * - ``m_axis_cand_*``
     - 400 ps in and out (40% of ``clk``), minimum 0
     - hsd_top sign-off (sdc, slack)
   * - ``s_axil_*``
     - 1,000 ps in and out (50% of ``axil_clk``), minimum 0
     - hsd_top sign-off (sdc, slack)
   * - ``tms``, ``tdi``, ``trst_n``, ``tdo``
     - 8.0 ns (40% of ``tck``), minimum 0
     - hsd_top sign-off (sdc, slack)
   * - ``scan_in[i]``, ``scan_out[i]``
     - 40% of the chain's clock, 4.0 ns in shift and 0.4 ns in func and bist,
       minimum 0
     - hsd_top sign-off (sdc, slack)
   * - ``scan_enable``, ``test_mode``
     - 40% of the ``clk`` period, static in each mode
     - hsd_top sign-off (sdc, exceptions)
   * - ``rst_n``, ``axil_rst_n``
     - Pin to the first synchronizer stage within one ``clk`` period, no hold
       check
     - hsd_top sign-off (constrained)
   * - Top die
     - 2:1, at most 260,000 um2
     - Floorplan script (2:1), hsd_top sign-off (goals, die area)
   * - Slice die
     - At most 24,993 um2
     - hsd_slice sign-off (goals, die area)
   * - Partition utilization
     - 53%, within 1 point on the routed slice and within 7 points on the
       placed slice
     - ``scripts/check_utilization.tcl``, told the stage by its caller
   * - Channels between slices, spine included
     - At most 12 um
     - ``scripts/check_channels.tcl``
   * - Signal pins
     - All 591 on the south edge on M5, in the order of the port table
     - ``flow/top/pin_order.tcl`` (stops on a pin missing from the table or
       past the edge margin), placement summary (pins off the south edge)
   * - Signal layers
     - M1 to M7 at the top, M7 over the south row only in the corridors, M1 to
       M6 in a slice, M8 and M9 for power only
     - Sign-off (routing), abstract stage (nothing above M6)
   * - Bumps
     - 50 um pitch over the whole die, VDD and VSS in a checkerboard
     - ``flow/top/grid.tcl`` (a strap of its net under every pad), sign-off
       (grid)
   * - Bump pads
     - 16 x 16 um on M9
     - ``flow/top/grid.tcl``
   * - Static IR drop, both levels
     - 3% per rail at 1.25 times the power-virus power (test=virus)
     - Shared between the levels below, the sum is not checked
   * - Static IR drop, top's share
     - 2.0% at 1.25 times, 1.6% at the virus power
     - hsd_top sign-off (ir)
   * - Static IR drop, slice's share
     - 1.0% at 1.25 times, 0.8% at the virus power
     - hsd_slice sign-off (ir)
   * - Scan chains
     - 72, at most 1,000 flip-flops each, one clock each
     - ``scripts/scan_shift.py`` on each final netlist, slice floorplan check
       in CI
   * - Shift clock
     - 100 MHz on ``clk`` and ``axil_clk``
     - Shift constraints, sign-off (slack in shift)
   * - Memory BIST
     - March C- at core speed, done within 3,000 ``clk`` cycles, passes on the
       final netlist
     - test=bist, sign-off (gatesim on the final netlist)
