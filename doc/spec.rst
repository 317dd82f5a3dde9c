Harmonic-sum detector specification
===================================

The harmonic-sum detector (``hsd_top``) searches the frequency-acceleration
power plane of one dispersion trial for periodic signals. It sits behind the
matched-filter stage of a pulsar search processor and is built in ASAP7 for a
1.0 GHz core clock. Eight identical slices (``hsd_slice``) each hold one tile of
the plane in eight SRAM banks, sum the harmonics of every candidate in the
tile, normalize and threshold the sums, and keep a ranked list of the 16 best
candidates. The top loads tiles from a 256-bit AXI4-Stream input, starts
passes, merges the slices' lists and sends each pass's result on a 64-bit
AXI4-Stream output.

Every port, register and output format is defined in the interface definition (Interface), and
this document does not repeat them. It gives the function in the detail that a
model needs, the microarchitecture, the clocks and modes, the floorplan and the
power grid, with the derivation of the main sizes and margins. The reference
model is ``model/hsd_model.py``.

Function
--------

Candidates and the plane
~~~~~~~~~~~~~~~~~~~~~~~~

The plane has one row per acceleration trial and one column per frequency bin.
Zero acceleration is the middle row. A candidate (b, z) is named by the
position of its 16th harmonic, bin b and row offset z from the middle row. Its
fundamental lies at (b/16, z/16), and harmonic h (1 to 16) is read at bin
round(h*b/16) and row offset round(h*z/16). Rounding is to the nearest
integer, with halves rounded away from zero.

This is the summing pattern of *FPGA architecture to search for accelerated
pulsars with SKA* (URSI GASS 2020), section 3.2. The harmonics of a fundamental
that is not centred on a bin fall on neighbouring bins, and the harmonics of an
accelerated signal drift across rows in proportion to h. Naming a candidate by
its 16th harmonic makes every harmonic position an integer rounding of a
multiple of (b, z), so one pair of accumulators per harmonic tracks it.

Stage sums and grids
~~~~~~~~~~~~~~~~~~~~

With Ph the power read for harmonic h, the slice forms the four stage sums of
the interface definition, S2 to S16. A sum of s unsigned 16-bit powers needs
16 + log2(s) bits, so S2, S4, S8 and S16 are 17, 18, 19 and 20 bits wide.

Stage s is judged only for candidates on its own grid, where both b and z are
multiples of 16/s. Without this rule neighbouring candidates would read the
same few low harmonics and one strong signal would fill the list. On the grid,
two candidates of one stage never read the same set of positions. The number
of candidates judged at each stage is given below for the two tile shapes used
in this document.

===================== ======= ======= ======= =======
Candidates judged     S2      S4      S8      S16
===================== ======= ======= ======= =======
NB = 64, NZ = 7       8       48      224     960
NB = 16, NZ = 42      22      84      344     1,360
===================== ======= ======= ======= =======

Normalization and threshold
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each stage on the grid is normalized with the host's MEAN, SCALE and THRESH for
that stage. The arithmetic is exact, and its widths follow from the operands.

=========== ================================ ========= ===============================
Step        Operation                        Width     Note
=========== ================================ ========= ===============================
Difference  S - MEAN                         21 signed S and MEAN are both below 2^20
Product     difference * SCALE               37 signed SCALE is 16 bits unsigned
Shift       product >>> 12                   25 signed Arithmetic, rounds toward minus
                                                       infinity
Saturate    clamp to -32,768 .. 32,767       16 signed Score
Compare     score > THRESH                   1         Strictly greater
=========== ================================ ========= ===============================

SCALE carries 12 fraction bits, so a SCALE of 4,096 gives a score equal to the
difference. A candidate that passes at one or more stages enters the slice's
list once, with the passing stage of highest score. When two passing stages
have equal scores the larger stage is taken.

Ranking
~~~~~~~

Entries are ordered by score, highest first, and equal scores by the 40-bit key
(stage, tile tag, b, z) read as an unsigned number, smallest first. Note that z
is two's complement in the key, so z = -1 sorts after every positive z. The
ranker and the merge use the same order, so the output never depends on the
order in which candidates complete. A slice keeps the first 16 entries of its
tile, and a pass outputs the first 16 entries of the union of its members'
lists.

Tiles
-----

Segment layout
~~~~~~~~~~~~~~

A tile holds every power that its candidates read, so a slice never needs a
neighbour's data. Candidates of a tile have b from b0 to b0+NB-1 and z from
-NZ to +NZ. For each harmonic h the tile holds one rectangular segment of the
plane that covers harmonic h of all those candidates. Segments follow each
other in order of h, and each is stored row by row with no padding.

With r = b0 mod 16, segment h has

::

    width[h] = round(h*(r+NB-1)/16) - round(h*r/16) + 1
    rows[h]  = 2*round(h*NZ/16) + 1

and the host loads

::

    SEG_PITCH[h] = width[h]
    SEG_BASE[1]  = 0
    SEG_BASE[h]  = SEG_BASE[h-1] + width[h-1]*rows[h-1]

The width depends on b0 only through r, because round(h*(16k+r)/16) equals
h*k + round(h*r/16). Every tile of a search must therefore have the same b0
mod 16. The first bin of segment h, round(h*b0/16), is derived by the slice
from the tile header.

The tile must fit the banks, so the sum of width[h]*rows[h] must not exceed
8,192 powers. The tile is then sent as one header beat and ceil(powers/16) data
beats. This document uses two tile shapes, the reference tile with NB = 64 and
NZ = 7, and the workload tile with NB = 16, NZ = 42 and r = 8.

================== ====== ========== ======= ========== ==================
Tile               r      Candidates Powers  Data beats Beats with header
================== ====== ========== ======= ========== ==================
NB = 64, NZ = 7    0      960        5,896   369        370
NB = 16, NZ = 42   8      1,360      8,110   507        508
================== ====== ========== ======= ========== ==================

The NB = 16, NZ = 42 tile fits only for some residues. With r = 0 it needs
8,198 powers and does not fit, and r = 8 gives the smallest tile. For the
reference tile the segments are 5, 9, 13, 17, 21, 25, 29, 33, 36, 40, 44, 48, 52,
56, 60 and 64 powers wide, and SEG_BASE runs 0, 5, 32, 71, 156, 261, 436, 639,
936, 1,260, 1,620, 2,104, 2,632, 3,308, 4,036 and 4,936.

The function ``segment_layout`` of the reference model computes SEG_BASE and
SEG_PITCH from NB, NZ and b0 mod 16, and ``cut_tile`` cuts a tile from a plane.

Passes
------

You start a pass by writing PASS_START with a slice mask and a pass tag. The
members are the named slices that hold a complete tile when the write takes
effect. Each member searches its resident tile, whether it is new or was
searched before, and the pass outputs the merged list followed by a trailer
that carries the member mask and the record count. A slice that is still
loading belongs to a later pass, and a named slice that is not a member adds
nothing. The trailer's member mask tells you which slices took part.

Because a slice keeps its tile, you can repeat a pass on resident tiles, for
example with new thresholds written between passes. Passes end in the order in
which they started, and a pass with no members sends only its trailer, after
every earlier pass has ended.

Slice microarchitecture
-----------------------

A slice has five units in a pipeline from the banks to the result link.

================= ============== ========================================================
Unit              Module         Function
================= ============== ========================================================
Address generator addr_gen       Enumerates candidates, computes the bank, address and
                                 power of each harmonic, and sequences tile writes
Crossbar          bank_xbar      Word reuse, per-bank arbitration, read return and
                                 reassembly per lane
Adder tree        adder_tree     S2, S4, S8 and S16 of one candidate a cycle
Normalizer        norm_threshold Difference, product, shift, saturation, compare and
                                 best stage
Ranker            ranker         Sorted list of 16 entries, one insertion a cycle, drain
                                 to the result link with an end-of-list beat
================= ============== ========================================================

Bank mapping
~~~~~~~~~~~~

Power index p of the tile lies in word p/4, at bits [16(p mod 4)+15 :
16(p mod 4)], and word w lies in bank w mod 8 at address w/8. Interleaving
words across banks by the low bits spreads the segments of neighbouring
harmonics over all eight banks. A data beat j carries powers 16j to 16j+15,
which are words 4j to 4j+3 at address j/2 of four banks, so a tile write uses
four of the eight banks in a cycle and never conflicts with itself.

Address generation
~~~~~~~~~~~~~~~~~~

Candidates are searched with z in the outer loop and b in the inner loop. With
b stepping by one, harmonic h moves by h/16 of a bin per candidate, so a
harmonic stays in one 4-power word for several candidates in a row. The
crossbar relies on this order for its word reuse.

Lane l owns harmonics l+1, l+1+LANES and so on. For each owned harmonic it
keeps the products h*b and h*z as accumulators that step by h, and it forms
round(h*b/16) and round(h*z/16) from them by adding 8 to the magnitude and
dropping four bits. The row offset is added to round(h*NZ/16), multiplied by
SEG_PITCH through a row accumulator, and added to SEG_BASE and to the column
offset round(h*b/16) - round(h*b0/16). The 13-bit sum is the power index, taken
modulo 8,192.

Crossbar
~~~~~~~~

Each lane presents one request a cycle, for the next harmonic in its own order.
A lane first compares the request's word with the word it last fetched for
that harmonic. On a match it takes the power from its word register and uses no
bank. Otherwise the request goes to its bank, and each bank grants one of the
requesting lanes, the oldest candidate first and then the lowest lane. The grant
returns to the lanes in the same cycle, so a lane whose request was refused
presents it again in the next cycle. A bank serves one read a cycle.

Lanes run independently within a window of four candidates. A lane may issue
for any of the four oldest candidates that have not yet entered the adder tree,
so the reassembly buffer has four candidate slots per lane. Read data returns
through one path per lane into that lane's part of the buffer. A candidate
enters the adder tree when all 16 powers are present, in candidate order, one a
cycle.

Because lanes own fixed harmonics, a slice with LANES that does not divide 16
is bounded by its busiest lane. At five lanes, lane 0 owns four harmonics and a
candidate needs at least four cycles, against 16/5 = 3.2.

Adder tree, normalizer and ranker
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The adder tree takes one complete candidate a cycle. Its first stage forms S2,
S4 and the partial sums of harmonics 5 to 8 and 9 to 16, and its second stage
forms S8 and S16. The sums travel with b and z so that each result keeps its
name.

The normalizer runs the four stages side by side. The difference is formed in
the first cycle, the 21 x 16-bit product is split over one or two cycles, and
the shift, saturation and compare follow. The best passing stage is picked in
the last cycle, and only a passing candidate leaves as an entry with the tile
tag attached.

The ranker holds 16 entries in order. A new entry is compared with all 16 in
parallel, and the entries below its place shift down by one, so one insertion a
cycle needs no stall. When the slice has no more candidates in the pipeline
the ranker drains its entries best first to the result link and ends with the
end-of-list beat, also when the list is empty.

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

The latency is counted from the cycle in which the candidate's last read
address is presented to a bank. The cycle counts below are those of the RTL,
read from a simulation of test=latency.

.. table:: Latency

   =============================== ======================== ==========
   Step                            Module                   Cycles
   =============================== ======================== ==========
   Bank read                       bank_ram                 1
   Return and reassembly           bank_xbar                2
   Stage sums                      adder_tree               2
   Normalize, threshold, best      norm_threshold           4
   Ranker insertion                ranker                   2
   Last bank read to ranked entry                           11
   PASS_START write response to                             3
   first bank read (port level)
   Ranked entry to first record                             7
   on m_axis_cand (port level)
   =============================== ======================== ==========

The specification's limit is 12 cycles from the last bank read to the ranked
entry without bank conflicts. test=latency measures the cycles from the
PASS_START write response to the first record of a one-candidate pass, and
subtracts the two port-level steps of the table and the 16/LANES - 1 cycles of
reads after the first, which gives read_to_rank_cycles. The two port-level
steps hold with ``m_axis_cand_tready`` high and with ``axil_clk`` rising with
alternate ``clk`` edges, as the testbench drives it.

Top
---

================== ============== =====================================================
Unit               Module         Function
================== ============== =====================================================
Plane input        plane_in       AXI4-Stream slave with skid buffer, header decode,
                                  routing by tdest, pipeline registers per column
Merge              slice_merge    Pass queue of eight, member latch, eight-way merge of
                                  the members' lists
Candidate output   cand_out       64-bit AXI4-Stream master, records and trailer
Control port       axil_regs      AXI4-Lite slave, register file, configuration bus,
                                  copy of the status in the ``clk`` domain
Memory BIST        mbist          March C- over all 64 banks in parallel
TAP                jtag_tap       IEEE 1149.1 TAP on ``tck``
Scan control       scan_ctrl      Distribution of test_mode and scan_enable
================== ============== =====================================================

A slice counts as ready in the cycle its tile's ``tlast`` beat is accepted at
the port, while the last words are still on their way through the column
pipeline. The pass start path from PASS_START to ``ctl_start`` must therefore
be longer than the load path from the port to the banks, so that a member never
reads a word before it has been written.

The shared wrappers are ``clock_gate``, ``sync_2ff`` and ``reset_sync``, and the
banks are used only through ``bank_ram``.

Clocks
------

=========== ======== ========================================================
Clock       Period   Source and relation
=========== ======== ========================================================
clk         1.0 ns   Port ``clk``, one-eighth of the 8.0 Gb/s HBM3E pin rate
axil_clk    2.0 ns   Port ``axil_clk``, ``clk`` divided by two outside the
                     detector, rising 0 to 100 ps after its ``clk`` edge
tck         20 ns    Port ``tck``, asynchronous
=========== ======== ========================================================

The SDC creates ``axil_clk`` on its port with a source latency of 0 ps minimum
and 100 ps maximum, and times the ``clk`` to ``axil_clk`` paths synchronously
across that window. The window sets the margins between the two clocks.

* From ``clk`` to ``axil_clk`` the setup edge is 1.0 ns later and the capture
  clock is at best on time, so setup has the full 1.0 ns. The hold edge is the
  same edge, and the capture clock can be 100 ps late, so these paths need
  100 ps more delay than a path inside one clock.
* From ``axil_clk`` to ``clk`` the launch can be 100 ps late, so setup has
  900 ps. Hold is checked on the same edge as inside one clock, and a late
  launch only adds margin.

The BIST run bit and done cross between ``tck`` and ``clk`` through
``sync_2ff``. The TAP captures the 64 fail flags and their OR without a
synchronizer, and only while the synchronized done is 1, when the flags do not
change. The paths between the two clocks are declared asynchronous.

Resets
------

``rst_n``, ``axil_rst_n`` and ``trst_n`` are active low. The effect of each
reset alone is defined in the interface definition, section Clocks and resets. ``rst_n`` and ``axil_rst_n``
assert asynchronously and release through a ``reset_sync`` in their own clock
domain. The core flip-flops use synchronous reset, because the ASAP7 scan
flip-flops have none. ``trst_n`` clears the TAP flip-flops directly, as IEEE
1149.1 requires, and its release is timed against ``tck``. The BIST controls
reach the core through ``sync_2ff`` and fall back to functional use on
``rst_n``. A slice receives ``rst_n`` already synchronized and registered by
the top.

Modes
-----

Both levels are timed in three modes.

====== ======================================== ======================================
Mode   Clocks                                   Case analysis
====== ======================================== ======================================
func   clk 1.0 ns, axil_clk 2.0 ns, tck 20 ns   test_mode 0, scan_enable 0, BIST
                                                select in bank_ram 0
bist   As func                                  test_mode 0, scan_enable 0, BIST
                                                select in bank_ram 1
shift  clk 10 ns, axil_clk 10 ns, tck 20 ns     test_mode 1, scan_enable 1
====== ======================================== ======================================

Every mode keeps its port constraints. In shift mode ``clk`` and ``axil_clk``
come from their ports at 100 MHz, and the clock gates are held open by their
test enable.

Scan
----

Every core flip-flop is on a scan chain of at most 1,000 flip-flops, and each
chain holds flip-flops of one clock only. Reset and clock-crossing
synchronizers and the TAP are left off the chains. The detector has 72 chains,
each with its own scan_in and scan_out port.

============== ======== ============ =====================================
Owner          Chains   Clock        Flip-flops (scan stage)
============== ======== ============ =====================================
Slice k        8k..8k+7 clk          6,853, 856 or 857 a chain
Top            64..70   clk          6,606, 943 or 944 a chain
Top            71       axil_clk     83
============== ======== ============ =====================================

The slice's flip-flops are mainly the reassembly buffer, the word registers,
the ranker and the pipeline registers. The top's ``clk`` registers need seven
chains to stay within 1,000, and its few ``axil_clk`` registers fill one. The
counts come from the scan stage of each level's flow (``scan_chains.txt``
under the build folder). At 100 MHz a 1,000-flip-flop
chain shifts in 10 us.

Memory BIST
-----------

``mbist`` runs March C- on all 64 banks in parallel at core speed, with the
elements w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0 and r0. Each slice
receives the same broadcast operation for its eight banks. A read with compare
is checked one cycle later in ``bank_ram`` against the expected word, and a
mismatch sets the bank's sticky fail flag. The march takes 10 x 256 = 2,560
cycles, which is inside the 3,000 cycles that the interface allows. The run is
started and read through the TAP, and it must pass in simulation on the final
netlist.

A march that starts during a pass takes the banks from the gathering slices,
so ``slice_merge`` marks every pass in its queue as aborted while BIST runs.
An aborted pass drops the records it has not yet sent, drains its members'
lists so that the slices go idle, and ends with its trailer as usual. This
costs eight flip-flops in the merge and no change in the slice.

Floorplan
---------

Die and slices
~~~~~~~~~~~~~~

The die is a 2:1 rectangle. Its south edge abuts the HBM controller, and a band
along that edge holds the top's port registers and interface units. Two rows of
four slices stand above the band. The horizontal channel between the rows is
the spine, and the north row is flipped (FS) so that every slice's ports face
the spine. Column c holds slice c in the south row and slice c+4 in the north
row, and the column's registers sit in the spine between them.

The slice outline follows from its area. The first synthesis of the full
slice replaced the plan's estimate of 24,000 cells, and the first routed slice
(route run 2) gave the growth from synthesis to layout.

============================================================= ============
Item                                                          Value
============================================================= ============
Synthesized slice logic, 44,130 cells (LEF area)              5,892 um2
Logic after scan, repair, clock tree, hold buffers and taps   7,022 um2
(x 1.19, the routed slice of route run 2)
Eight banks of 16.72 x 42.0 um                                5,618 um2
Core at 53% utilization                                       23,829 um2
Slice width (spine-edge pins and four bank columns)           169.344 um
Slice height from the area, on the tracks' common period      146.880 um
Slice die                                                     24,873 um2
============================================================= ============

The width stays where the first layout put it, because the spine edge carries
the slice's 408 pins and the bank block its four columns and two pin channels.
The cut to 53% is taken from the height, from the rows below the logic that
the first layout at 155.520 um left empty. Both sides are multiples of the
tracks' common period (1.728 um across, 8.640 um up), so a mirrored copy still
lands on the top's tracks.

The die follows from the slices and from the band's wiring. The band carries
the plane bus and the columns' buses along the die, on the horizontal layers
M2, M4 and M6; at 32.940 um (the height that a 2:1 die over the slice row left
at the first outline) their global route filled 60 to 70% of those tracks
(route run 9). The band is therefore 50 um or more high. Two rows of slices,
the 11.880 um spine, a 50.220 um south band and a row's margin give 356.130 um,
so the 2:1 die is 712.368 x 356.130 um (253,696 um2). Four slices and three
channels of 11.664 um take exactly that width, so the die has no side strips.
Every channel between slices, the spine included, is at most 12 um wide. The
die's goal of 260,000 um2 leaves the band about 4 um to grow, since the die
stays at 2:1 and its width grows twice as fast.

Inside a slice the eight banks sit next to the spine edge, where the load bus
enters. They form four columns of two banks. The columns face each other in
pairs, so that the west-edge M4 pins of each pair share one pin channel, and
the crossbar is placed in a pin channel. The bank block is 84 um tall. The
adder tree, normalizer and ranker sit behind the banks, and the result link
returns beside them.

Pins
~~~~

================== ====== ============ ====================================
Edge               Pins   Edge length  Use at 0.192 um (four M5 tracks)
================== ====== ============ ====================================
Die, south         591    712 um       113 um
Slice, spine       408    169 um       78 um
================== ====== ============ ====================================

All top ports are on the south edge in the HBM controller's bit order. A
slice's ports are on its spine edge, where they reach the column registers
without crossing the slice.

M7 corridors
~~~~~~~~~~~~

A slice routes on M1 to M6 and has no M7 metal, and its abstract is written
without bloated layers, so the top owns M7 over the slices. Each column's
buses climb from the south band over the south-row slice in a reserved M7
corridor to the spine.

================================ =======
Column bus                       Wires
================================ =======
Tile data                        256
Tile valid, first and last       4
Configuration bus                39
Pass start                       2
Result links, two slices         118
BIST broadcast and fail flags    30
Performance outputs              12
Scan, two slices                 34
Reset                            1
Total                            496
================================ =======

The slice's busy and pass-end outputs are left open at the top, because the
merge takes the end of a pass from the result stream and the pass queue keeps
its own busy flags. The 496 wires take 32 um of M7 at its 64 nm pitch.

Each south-row slice has two reserved M7 corridors, set by the floorplan from
the slice's pins:

* The column corridor carries the nets that reach only this column's two
  slices. It is sized for those nets at 60% track use, plus the M7 strap
  pairs kept inside it, and centred on the mean position of their pins. It
  is 59.0 um wide (922 tracks for 466 nets).
* The scan corridor carries the 32 nets that run straight from a slice pin
  to a top port (the chain ends), which have no column register in the
  spine to turn along. It spans their pins with a margin and is 7.7 um wide
  (120 tracks).

Every second pair of M7 power straps stays inside a column corridor, so the
slice below it keeps a feed point every 10.88 um; the straps take their
tracks out of the corridor's width. Horizontal top wiring stays in the south
band and the spine.

Timing across the slice boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every slice port is registered inside the slice next to its pin, and every
column register in the spine is within 20 um of the pins it drives. A
boundary path therefore has one flip-flop at each end and a short wire between.
The outside of each boundary path gets 40% of the 1.0 ns cycle, and the
inside the rest less 30 ps of setup uncertainty.

========================== ========= ==========================================
Budget                     Value     Derivation
========================== ========= ==========================================
Slice input delay          0.40 ns   Spine register clock-to-output and wire,
                                     about 0.12 ns, and up to 0.28 ns of clock
                                     skew between the levels
Slice output delay         0.40 ns   Same path in the other direction
Inside the slice           0.57 ns   Pin to edge register, about 0.15 ns
========================== ========= ==========================================

The top's port budgets are those of the specification, 450 ps for the plane
interface, 400 ps for the candidate interface, 1,000 ps for AXI4-Lite and 40%
of the ``tck`` period for JTAG, all counted from the mean clock arrival at the
port registers.

Power grid and IR drop
----------------------

The slice grid has M1 and M2 rails and M5 and M6 straps, and its supply pins
are the M6 straps. The top has the same lower grid in its own areas and M8 and
M9 over the whole die. It reaches the slices' M6 pins through V6, M7 and V7 via
stacks on M7 strap pairs: outside the M7 corridors, and every second pair inside
them (section M7 corridors). Supply bumps stand on a 50 um grid over the die
with VDD and VSS in a checkerboard, 98 bumps (14 x 7) on the 712 x 356 um die,
49 for each net.

The specification's limit is a static drop of 3% per rail at 1.25 times the
power-virus power, for both levels together. Static drop is linear in current,
so 3% at 1.25 times is 2.4% at the virus power itself. It is shared as follows.

======= ======================= ===================== =========================
Level   At 1.25 x virus power   At virus power        Checked by
======= ======================= ===================== =========================
Top     2.0%                    1.6%                  hsd_top sign-off
Slice   1.0%                    0.8%                  hsd_slice sign-off
Total   3.0%                    2.4%
======= ======================= ===================== =========================

The bank Liberty charges 1.345 pJ on each clock edge and 129 uW of leakage,
which is 2.82 mW for a clocked bank and 0.13 mW for a stopped one, and covers
the 2.5 mW and 0.1 mW of the specification. Bank clocks are gated per slice, so
every bank of an active slice counts at the clocked figure. A first sheet
estimate of about 2.6 W/mm2 gives 0.66 W on the 712 x 356 um die, of which the banks take
181 mW. At 1.25 times and 0.7 V that is about 24 mA per VDD bump (estimate), and
route run 10's sign-off run measured 371.7 mW, which gives about 14 mA on each of the 49 VDD bumps.
The hot spots are expected over each slice's bank block, where the crossbar
needs the M5 and M6 tracks that added straps would take.

Size
----

The slice is about twice the plan's estimate of 24,000 cells. The crossbar
holds a 64-bit word register for each harmonic and a reassembly buffer of four
candidates of 16 powers, 2,048 flip-flops between them, and the ranker and the
normalizer (four 21 x 16-bit multipliers) each take about 8,000 cells. None of
these scale with the number of lanes, so LANES moves the count little. The
table gives the synthesized slice for each setting, from the slice synthesis
script with the parameter overridden.

======= ================= ===============
LANES   Synthesized cells Area (um2)
======= ================= ===============
4       40,365            10,878
5       41,038            10,981
6       41,794            11,090
7       42,832            11,229
8       44,130            11,621
======= ================= ===============

The areas include the eight banks. Every setting is far from the 24,000 cells
that would bring the chip to about 206,000, and only eight lanes meet 3.0 input
cycles per candidate (see Throughput), so LANES stays at 8. The chip then has
about 8 x 45,500 + 32,500 = 396,500 placed cells before scan and the clock
tree. Each level stays inside its sign-off size limit (1.5 times the planned
ceiling of 48,000 cells a slice and 28,000 at the top).

Throughput
----------

The specification's limit on the sustained gather rate is 1.5 times 16/LANES
cycles per candidate. test=workload measures it with all eight slices fed through the
plane input, using tiles of NB = 16, NZ = 42 and b0 mod 16 = 8, and prints the
following figures.

=========================== ========================================== ==============
Figure                      Definition                                 Limit
=========================== ========================================== ==============
gather_cycles_per_candidate PERF_GATHER / PERF_CANDS over the run      1.5 x 16/LANES
input_cycles_per_candidate  Cycles from the header of the first tile   3.0
                            of the second round to the header of the
                            first tile of the last round, times 8,
                            divided by the candidates of the tiles in
                            between
lanes                       CAPS [3:0]
=========================== ========================================== ==============

The input-bound rate counts the loading of tiles. One tile loads at a time at
one beat a cycle, and a slice gathers while the others load, so eight slices
need 8 x 508 = 4,064 cycles for 1,360 candidates each, which is 2.99 cycles per
candidate. The reference tile of NB = 64 and NZ = 7 gives 8 x 370 / 960 = 3.08
and cannot meet 3.0, and no tile shape can beat the input floor of the sum of
(h/16)^2, 5.84 powers or 0.365 beats per candidate, which is 2.92 cycles with
eight slices.

The cycle model ``model/gather_model.py`` runs the crossbar as specified above,
with a four-candidate window, 8 cycles from ``tlast`` to the first gather cycle
and 28 cycles from the last grant until the slice is no longer busy. These
figures were made with ``python3 model/gather_model.py`` from the repository
root.

========= ===== ======== ============= ========= ========= ======= =======
Tile      LANES Gather   1.5 x 16/L    Ratio     Input     Access  Chip
========= ===== ======== ============= ========= ========= ======= =======
NB=64     4     4.014    6.000         1.003     4.436     6.9%    10.6%
NB=64     5     3.987    4.800         1.246     4.410     7.0%    10.7%
NB=64     6     3.004    4.000         1.127     3.427     9.2%    13.7%
NB=64     7     2.994    3.429         1.310     3.417     9.3%    13.8%
NB=64     8     2.021    3.000         1.010     3.083     13.8%   15.2%
NB=16     4     4.016    6.000         1.004     4.416     7.6%    11.2%
NB=16     5     3.997    4.800         1.249     4.397     7.7%    11.2%
NB=16     6     3.013    4.000         1.130     3.413     10.2%   14.4%
NB=16     7     3.001    3.429         1.313     3.401     10.2%   14.5%
NB=16     8     2.026    3.000         1.013     2.988     15.1%   16.5%
========= ===== ======== ============= ========= ========= ======= =======

Gather is gather_cycles_per_candidate, ratio is gather x LANES / 16 against the
limit of 1.5, and input is input_cycles_per_candidate. Access is the share of
bank-cycles in which a gathering slice reads a bank, and chip is the share of
all bank-cycles with a read or a write over the sustained workload, which is
what PERF_ACCESS counts.

Every lane count meets the gather limit. Only eight lanes meet 3.0 with
loading included, because with fewer lanes the slices become gather-bound at
3.4 to 4.4 cycles, so LANES stays at 8.

Power virus
~~~~~~~~~~~

The power virus (test=virus) should access every bank in every cycle. Within
the frozen RTL no workload can, because a gathering slice reads a bank only
when a lane misses its word register, and a loading slice writes one beat a
cycle, which is four words at one address of four banks (section Bank mapping).
PERF_ACCESS counts a bank in every cycle in which its chip enable is high, and
test=virus prints it as bank_access_pct, a percentage of 64 x PERF_CYCLES.

Each of the eight lanes owns two harmonics and presents one request a cycle, so
a candidate takes at least two cycles and a slice raises at most eight chip
enables a cycle. A request that finds its word in the word register uses no
bank, and a request refused at a bank waits on a bank that another lane reads
in that cycle. The bank-cycles of a pass therefore equal its misses, and a
gathering slice reaches at most the share of its 16 requests per candidate that
miss. With b in the inner loop, harmonic h moves by h/16 of a bin per candidate
and a word holds four powers, so the bound depends on NB.

======= ========================================================= ==========
NB      Misses of harmonic h                                      Bound
======= ========================================================= ==========
1       One when round(h*z/16) changes, in h/16 of the            53.1%
        candidates
2       One on every candidate when the second bin of the row     79.0%
        lies in the next word, else one at a row change
3-127   At most 1 + ceil((NB-1)/4) in a row of NB candidates,     66.7%
        which is 2/3 a candidate or less
======= ========================================================= ==========

For NB = 2 the second bin of a row moves harmonic h by round(h*(b0+1)/16) -
round(h*b0/16), which is 0 or 1 and depends only on b0 mod 16. When SEG_BASE
is the last power of a word and SEG_PITCH is a multiple of four, every harmonic
that moves alternates between two words and misses on every candidate. The
residue b0 mod 16 = 7 moves 12 harmonics (1, 3, 5, 7 and 9 to 16), more than
any other residue, and harmonics 2, 4, 6 and 8 miss only when their row
changes, in h/32 of the candidates. That gives 12.63 misses per candidate, or
79.0% of the bank-cycles of a gathering slice. The bound holds for long passes,
because the 16 misses of a pass's first candidate cannot make up for the cycles
between passes.

A slice never loads and gathers at once, and the plane input carries one beat a
cycle, so loading adds at most four bank-cycles a cycle to the chip. A header
beat writes nothing, so a slice that loads tiles back to back writes 512 of 513
cycles, 49.9% of its bank-cycles. No workload can therefore pass 79.0% of the
chip's bank-cycles, and with one slice loading at the input's full rate the cap
is (7 x 79.0% + 49.9%) / 8 = 75.4%.

The passes take a further share. A gathering slice clocks its banks only in its
gather state. Between two passes it spends 7 flush cycles, about 19 cycles
handing a full list to the merge and 8 cycles from then to the next start, and
its last reads come a few cycles before the flush. A pass of 254 candidates
therefore reads in about 508 of every 547 cycles, which brings a gathering
slice to about 73% and the chip to about 70%.

test=virus sets the registers for that bound:

* GEOMETRY holds NB = 2 and NZ = 63, and the tiles of slices 1 to 7 have
  b0 mod 16 = 7. The random tiles cover all 8,192 powers.
* MEAN[s] is 32,768 times the stage's harmonic count, SCALE[s] is 919, 650,
  459 and 325 for S2 to S16, and THRESH[s] is 12,000. bank_access_pct depends
  on them, since the lists that pass the threshold set the time between
  passes.
* SEG_BASE[h] is 4 x ((h-1) mod 8) + 1,024 x floor((h-1)/8) + 3 and
  SEG_PITCH[h] is 32. Harmonic h reads bank (h-1) mod 8 at the first bin of a
  row and the next bank at the second, and every row has its own word in the
  same bank. Lane l reads harmonics l+1 and l+9 in the same banks, so no two
  lanes meet at a bank and the lanes stay in step.
* Slice 0 loads random tiles back to back. Slices 1 to 7 each run a pass of
  their own, and the testbench writes the next PASS_START for a slice as soon
  as the previous write is answered. The write is held while the slice is busy
  (interface definition, section Passes), so the next pass starts 8 cycles
  after the merge has taken the list.

The figures below come from the 2,000-cycle window of test=virus on the frozen
RTL. The first column is from the slice's whole sign-off run on commit
``c9ba2e1``, and the second from the bench check of the top
(``signoff run signoff/hsd_top.toml --only bench``). The counts are those of
the run's window line.

========================= ============================ ========================
Figure                    Before                       After
========================= ============================ ========================
NB, b0 mod 16             1, 0                         2, 7
Passes in flight          4 (slices 1 and 2, 3 and 4,  7, one a slice
                          5 and 6, 7)
Restart                   after the pass's trailer     held PASS_START
PERF_CYCLES               2,019                        2,019
Bank accesses             57,475                       90,509
Gather cycles             11,783                       13,240
Candidates                5,871                        6,627
bank_access_pct           44.5                         70.0
Window                    5,370.6 to 7,370.5 ns        5,744.6 to 7,744.5 ns
========================= ============================ ========================

While they gather, slices 1 to 7 read in about 78% of their bank-cycles (with
slice 0 taken as writing four banks in 512 of 513 cycles), close to the bound
of 79.0%. The rest of the gap to 75.4% is the time between passes. The window
starts later than before because the counter clear waits behind a held
PASS_START. Over a window of 10,000 cycles (+window=10000) the figure is
70.4%, against 44.4% before.

Power virus and IR drop
~~~~~~~~~~~~~~~~~~~~~~~

bank_access_pct does not enter the sign-off power. The bank's Liberty charges
every clock edge, whatever the chip enable. Up to the slice's sign-off run on
commit ``c9ba2e1`` the slice's power came from slice 0, which loads in
test=virus with all eight bank clocks running. Since the expected hot spot is
where a gathering slice reads its banks and drives its crossbar, the slice's
power and IR now come from slice 1, which gathers. In that run slice 0's
banks drew 23.5 mW of its 41.9 mW, or 2.94 mW each, and the top counts every
slice with that power. The specification counts 2.5 mW for a bank accessed in
every cycle, which is 20.0 mW for a slice, so by that count the missing
accesses add no current and the analysed banks are 3.5 mW a slice above the
full virus.

The estimate below takes the pessimistic reading instead, in which every
missing access adds the 2.4 mW between an idle and an accessed bank on top of
the analysed power. The missing share is 1 - bank_access_pct and is taken alike
for every slice. The added current is all in the slices' banks, so the drop of
each level is scaled by the ratio of the slice's power, and the top's own
36 mW stays as it is. The read path (return multiplexers, word registers and
reassembly) is left out, because slice 0 only loads and no run gives its power
while gathering. The analysed drops come from the slice's sign-off run on
``c9ba2e1`` and route run 10's sign-off run of the top, both at the virus power, and the rows
at 1.25 times are those drops times 1.25.

========================= ========== ================= ================= ==========
Item                      Analysed   Estimate, before  Estimate, after   Share
                                     (44.5%)           (70.0%)
========================= ========== ================= ================= ==========
Added power, slice        0          10.7 mW           5.8 mW
Added power, die          0          85.2 mW           46.1 mW
Slice VDD, virus power    0.67%      0.85%             0.77%             0.8%
Slice VSS, virus power    0.56%      0.70%             0.64%             0.8%
Slice VDD, 1.25 x         0.84%      1.06%             0.96%             1.0%
Top VSS, virus power      2.02%      2.54%             2.30%             1.6%
Top VSS, 1.25 x           2.53%      3.17%             2.88%             2.0%
========================= ========== ================= ================= ==========

The top's worst VDD drop (57.77% in route run 10) lies on the band's top rail,
which had no via to the grid, and is a fault of the grid rather than of the
load, so it is not scaled. The die's average VDD drop of 0.45% becomes 0.56%
before and 0.51% after. In the pessimistic reading the slice's VDD drop would
exceed its share with the old virus and stays within it with the new one. The
top misses its share in both readings, because its drop at the analysed power
is already over 1.6%.

RTL freeze
----------

The RTL is frozen at commit ``2ccbf3d``, the last change to ``rtl/`` (a BIST
start aborts the queued passes, design review row 24). The slice has gone
through scan, its clock tree and routing on it and passes its whole sign-off
run, the top has its scan chains, clock tree and global routing, and line and
branch coverage are 100% and 99.8% at the top and 99.6% and 99.0% in the
slice, against 90%. From here on an RTL change needs a
reason from a report, a review row or a failing test, and the commit that
makes it names that reason.

One change has been made since the freeze, at commit ``bfe4029``: a pass
counts as queued until its trailer has left ``m_axis_cand``. It touches
``cand_out`` and the top only, so the slice's RTL is the frozen one.
