Interface
=========

The harmonic-sum detector (``hsd_top``) takes tiles of a frequency-acceleration
power plane on a 256-bit AXI4-Stream input, searches each tile for periodic
candidates in one of eight slices (``hsd_slice``), and returns the 16 best
candidates of each pass on a 64-bit AXI4-Stream output. You configure it and
start passes over AXI4-Lite, and you run memory BIST through the JTAG port.
This document gives everything that is visible at the ports and registers.
Timing is counted in cycles of ``clk`` unless stated otherwise.

Ports of hsd_top
----------------

All ports sit on the south edge of the die.

=========================== ===== ========= ==========================================
Port                        Dir   Clock     Function
=========================== ===== ========= ==========================================
clk                         in              Core clock, 1.0 GHz
rst_n                       in    async     Core reset, active low
axil_clk                    in              AXI4-Lite clock, clk divided by two
axil_rst_n                  in    async     AXI4-Lite reset, active low
s_axis_plane_tdata[255:0]   in    clk       Tile header or 16 powers
s_axis_plane_tvalid         in    clk
s_axis_plane_tready         out   clk
s_axis_plane_tlast          in    clk       Last beat of a tile
s_axis_plane_tdest[2:0]     in    clk       Slice that receives the tile
s_axis_plane_tuser          in    clk       Header beat
m_axis_cand_tdata[63:0]     out   clk       Candidate record or pass trailer
m_axis_cand_tvalid          out   clk
m_axis_cand_tready          in    clk
m_axis_cand_tlast           out   clk       Pass trailer
s_axil_awaddr[11:0]         in    axil_clk
s_axil_awvalid              in    axil_clk
s_axil_awready              out   axil_clk
s_axil_wdata[31:0]          in    axil_clk
s_axil_wstrb[3:0]           in    axil_clk  Ignored: every write is a full word
s_axil_wvalid               in    axil_clk
s_axil_wready               out   axil_clk
s_axil_bresp[1:0]           out   axil_clk  OKAY (0) or SLVERR (2)
s_axil_bvalid               out   axil_clk
s_axil_bready               in    axil_clk
s_axil_araddr[11:0]         in    axil_clk
s_axil_arvalid              in    axil_clk
s_axil_arready              out   axil_clk
s_axil_rdata[31:0]          out   axil_clk
s_axil_rresp[1:0]           out   axil_clk  OKAY (0) or SLVERR (2)
s_axil_rvalid               out   axil_clk
s_axil_rready               in    axil_clk
tck                         in              JTAG clock, 50 MHz, asynchronous
tms                         in    tck
tdi                         in    tck
tdo                         out   tck       Changes on the falling edge of tck
trst_n                      in    async     TAP reset, active low
scan_in[71:0]               in    see text  Scan chain inputs
scan_out[71:0]              out   see text  Scan chain outputs
scan_enable                 in    static    Scan shift enable
test_mode                   in    static    Scan test mode
=========================== ===== ========= ==========================================

In functional use ``test_mode`` and ``scan_enable`` are 0. Chains 0 to 70 shift
on ``clk`` and chain 71 on ``axil_clk``. Chains 0 to 63 are the slices' (slice
*k* owns chains 8k to 8k+7), chains 64 to 70 are the top's ``clk`` registers
and chain 71 its ``axil_clk`` registers.

Clocks and resets
-----------------

``axil_clk`` is ``clk`` divided by two outside the detector. Its rising edge
arrives at the ``axil_clk`` port between 0 and 100 ps after the rising edge of
``clk`` that it is derived from (the source-latency window of the interface).
Paths between the two clocks are timed synchronously across that window, and
no synchronizer is used between them.

``tck`` is asynchronous to both. The BIST run bit and done cross between
``tck`` and ``clk`` through two-flop synchronizers. The TAP captures the 64
fail flags and their OR directly, and only while the synchronized done is 1,
when the flags do not change.

Each reset asserts asynchronously and is released synchronously to its own
clock. A reset of one domain alone does the following.

=========== ========================================================================
Reset       Effect
=========== ========================================================================
rst_n       Every ``clk`` register returns to its reset value: slices become
            empty (their tiles are lost, bank contents are kept but unused), the
            pass queue is emptied, the search registers return to 0 and memory
            BIST stops. ``s_axis_plane_tready`` and ``m_axis_cand_tvalid`` are 0
            while ``rst_n`` is low and until the release completes. A pass whose
            records were being sent ends without its trailer. AXI4-Lite accesses
            during the reset are answered with SLVERR and have no effect. An
            access whose handshakes complete after ``rst_n`` has risen is
            served normally.
axil_rst_n  Only the AXI4-Lite port logic is reset. All ready and valid outputs
            of the port are 0 while ``axil_rst_n`` is low. An access in progress
            is dropped and gets no response. A PASS_START that is held when
            the reset asserts starts no pass. Search registers, passes already
            started and tiles are not affected.
trst_n      The TAP returns to Test-Logic-Reset with IDCODE selected. If memory
            BIST is running it stops, and the banks return to functional use.
            Reaching Test-Logic-Reset with five TCK cycles of ``tms`` = 1 has
            the same effect.
=========== ========================================================================

No port accepts a transfer while the logic behind it is in reset. After a
reset ends, the first transfer offered is held by the handshake until the port
is ready. It is never lost.

Plane input
-----------

A tile is one packet on ``s_axis_plane``: a header beat with ``tuser`` = 1,
then data beats, the last of which has ``tlast`` = 1. The header's ``tdest``
selects the slice, and ``tdest`` of later beats is ignored.

Header beat:

============ ================================================
Bits         Field
============ ================================================
[21:0]       b0, the first candidate bin of the tile
[31:24]      Tile tag, copied into every record of the tile
other bits   Ignored
============ ================================================

Data beat *j* (counted from 0 after the header) carries powers 16j to 16j+15
of the tile, power 16j+k in bits [16k+15:16k]. Powers are unsigned 16-bit
numbers. A tile holds at most 8,192 powers (512 beats); later beats of the
same packet are accepted and discarded. A header with ``tlast`` = 1 is a tile
with no data beats, and the slice keeps its old bank contents.

Beats that arrive outside a packet are accepted and discarded. A header that
arrives while a packet to any slice is open ends that packet, and the slice of
the ended packet is left empty.

The input accepts one beat a cycle into a buffer of two beats. A header
waits in the buffer while it names a slice that is busy (see Passes), so a
header for a busy slice and the beat after it can be accepted before
``tready`` falls. The input also stalls while memory BIST runs. Data beats are
never stalled by the slices. A slice becomes empty when its header leaves the
buffer, and ready when the ``tlast`` beat of its tile does, at most two cycles
after that beat is accepted. A PASS_START written after the host has seen the
``tlast`` beat accepted therefore always finds the slice ready.

Tile layout and candidates
--------------------------

A tile covers candidates (b, z) with b from b0 to b0+NB-1 and z from -NZ to
+NZ. A candidate is named by the position of its 16th harmonic: harmonic h
(1 to 16) of candidate (b, z) lies at bin round(h*b/16) and at row offset
round(h*z/16) from the zero-acceleration row. Rounding is to the nearest
integer, halves away from zero.

The tile holds one rectangular segment per harmonic. Segment h starts at power
index SEG_BASE[h] of the tile and is stored row by row, SEG_PITCH[h] powers a
row, with no padding. Harmonic h of candidate (b, z) is read at power index

::

    p = SEG_BASE[h] + (round(h*z/16) + round(h*NZ/16)) * SEG_PITCH[h]
                    + round(h*b/16) - round(h*b0/16)

taken modulo 8,192. The host computes SEG_BASE and SEG_PITCH for a search.
Because they depend on b0 only through b0 mod 16, every tile of a search must
have the same b0 mod 16. With NB = 64 and NZ = 7 a tile has 960 candidates.
With NB = 0 a tile has no candidate, and its slice returns an empty list. The
bin b is kept modulo 2^22, so b0+NB-1 must stay below 2^22 for the records to
carry the true bin.

Power index p is stored in word p/4 (power p mod 4 in bits [16(p mod 4)+15 :
16(p mod 4)] of the word), and word w lies in bank w mod 8 at address w/8.

Harmonic sums and scores
------------------------

For each candidate the slice forms

::

    S2  = P1 + P2
    S4  = S2 + P3 + P4
    S8  = S4 + P5 + ... + P8
    S16 = S8 + P9 + ... + P16

where Ph is the power read for harmonic h. Stage s (2, 4, 8, 16) is judged
only for candidates on its grid, those whose b and z are both multiples of
16/s (z may be negative). Stage 16 therefore covers every candidate. For each
stage on the grid:

::

    diff  = S_s - MEAN[s]                 21-bit signed
    prod  = diff * SCALE[s]               SCALE unsigned, 37-bit signed
    score = saturate16(prod >>> 12)       arithmetic shift, then clamp
                                          to -32768 .. 32767

A stage passes when score > THRESH[s] (signed 16-bit). A candidate that passes
at one or more stages enters the slice's ranked list once, with the passing
stage of highest score; where two passing stages have equal scores the larger
stage is taken.

Ranking
-------

Entries are ordered by score, highest first. Equal scores are ordered by the
key, bits [39:0] of the record (stage, tile tag, b, z) read as an unsigned
number, smallest first. The order never depends on the order in which
candidates complete. A slice keeps the first 16 entries of its tile in this
order, and the output of a pass is the first 16 entries of the union of its
members' lists in the same order.

Passes
------

Write PASS_START to start a pass. The members of the pass are the slices named
in its mask that are ready (hold a complete tile) when the write takes effect.
Each member searches the tile it holds, whether the tile is new or was
searched before. A slice that is loading when the write takes effect is not a
member, and its tile belongs to a later pass. A pass with no member sends its
trailer, which counts 0 records, as soon as the passes before it have ended.
A slice searches its tile only after the tile's last data beat has been
written, even when PASS_START takes effect while that beat is still on its way
to the slice.

A slice is busy from the pass start until its list has been taken by the
merge. A PASS_START write is held (no write response) while a slice named in
its mask is busy or while eight passes are already queued. Reads are served
while a write is held. Passes end in the order in which they started.

Candidate output
----------------

Each pass sends 0 to 16 records followed by one trailer beat. Only the trailer
has ``tlast`` = 1, so every pass, even one without candidates, ends with
``tlast``.

Record:

========== =====================================================
Bits       Field
========== =====================================================
[63:56]    Pass tag
[55:40]    Score, signed
[39:38]    Stage: 0 for S2, 1 for S4, 2 for S8, 3 for S16
[37:30]    Tile tag
[29:8]     b
[7:0]      z, two's complement
========== =====================================================

Trailer:

========== =====================================================
Bits       Field
========== =====================================================
[63:56]    Pass tag
[55:48]    Member mask
[4:0]      Number of records in the pass
other bits 0
========== =====================================================

The output follows AXI4-Stream rules: once ``tvalid`` is 1 the beat is held
until ``tready`` is 1. While ``tready`` is 0 the passes behind it wait, and
slices whose lists are not taken stay busy. The output sends at most one beat
every two cycles. A pass stays queued until its trailer has been taken at
``m_axis_cand``.

Registers
---------

Registers are 32 bits wide at byte addresses, and address bits [1:0] are
ignored. Reads of unused addresses return 0 and writes to them are ignored,
both with OKAY. Unused bits read as 0. Reads of a WO register return 0, and
writes to an RO register are ignored with OKAY.

========= ============= ==== ==============================================
Address   Name          Acc  Fields
========= ============= ==== ==============================================
0x000     ID            RO   0x48530100
0x004     STATUS        RO   [7:0] ready slices (a complete tile is
                             held, busy or not), [15:8] busy slices,
                             [19:16] queued passes, [24] BIST running,
                             [25] BIST done
0x008     PASS_START    WO   [7:0] slice mask, [15:8] pass tag
0x00C     PASS_COUNT    RO   [15:0] trailers sent since reset, wraps
                             at 2^16
0x010     CAPS          RO   [3:0] gather lanes per slice, [11:8] slices
0x020     GEOMETRY      RW   [6:0] NB (1 to 127), [13:8] NZ (0 to 63)
0x040+4i  SEG_BASE[h]   RW   [12:0] power index, h = i+1, i = 0 to 15
0x080+4i  SEG_PITCH[h]  RW   [7:0] powers per row, h = i+1
0x0C0+4s  MEAN[s]       RW   [19:0] unsigned, s = 0 to 3 for S2 to S16
0x0D0+4s  SCALE[s]      RW   [15:0] unsigned, 12 fraction bits
0x0E0+4s  THRESH[s]     RW   [15:0] signed
0x100     PERF_CYCLES   RO   Cycles since the counters were cleared
0x104     PERF_GATHER   RO   Slice-cycles spent gathering, all slices
0x108     PERF_CANDS    RO   Candidates completed, all slices
0x10C     PERF_ACCESS   RO   Bank accesses (reads and writes), all banks
0x110     PERF_CLEAR    WO   Any write clears the four counters
========= ============= ==== ==============================================

The performance counters are 32 bits wide, count in ``clk`` cycles, wrap at
2^32 and reset to 0. A slice gathers from the cycle after its start until its
last candidate has been read from the banks. A bank access is a cycle in which
the bank's chip enable is asserted, for a gather read, a tile write or BIST.

The access count of a pass is exact. A slice visits its candidates with z
outer, from -NZ to +NZ, and b inner, from b0 to b0+NB-1. For each harmonic it
reads a bank only when the word that the harmonic needs differs from the word
it needed for the previous candidate of the same pass, and always for the
first candidate. A data beat of a tile writes four words, one access each, up
to the 512th beat, and a header writes nothing. Each BIST operation is one
access on each of the 64 banks.

A write to GEOMETRY, SEG_BASE, SEG_PITCH, MEAN, SCALE or THRESH (the search
registers) while any slice is busy is answered with SLVERR and has no effect,
so a search never sees its registers change. While ``rst_n`` is low, every
access, to any address, is answered with SLVERR and has no effect. PASS_START
while memory BIST runs is answered with SLVERR and has no effect. All search
registers reset to 0.

JTAG and memory BIST
--------------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which captures
0b0001. ``trst_n`` resets it asynchronously.

============ ====== ========= ==================================================
Instruction  Code   DR bits   Function
============ ====== ========= ==================================================
IDCODE       0b0001 32        0x14853001; selected after reset
BIST_CTRL    0b0100 1         Bit 0 = run. Update-DR writes it; capture reads it
BIST_STATUS  0b0101 66        [0] done, [1] any fail, [65:2] fail flag of bank
                              8k+n (slice k, bank n); read-only
BYPASS       0b1111 1         Every other code selects BYPASS as well
============ ====== ========= ==================================================

Setting run starts March C- (w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0;
r0), with all-zero and all-one words, on all 64 banks in parallel at core
speed. Starting BIST makes every slice empty and stalls the plane input. The
march takes the banks, and the plane input stalls, at most 5 ``clk`` cycles
after the falling edge of ``tck`` in the Update-DR that sets run. Clearing run
returns the banks to functional use, and the plane input resumes within 22
cycles. ``rst_n``, ``trst_n`` and Test-Logic-Reset also end BIST. After
``rst_n`` a march starts only when run is written 0 and then 1 again. Allow
3,000 cycles of ``clk`` for the march.

done rises only when a march ends, and the fail flags are valid from then. It
falls when BIST ends (run cleared, ``rst_n``, ``trst_n`` or Test-Logic-Reset),
and a march that is stopped earlier leaves it 0.

Starting BIST ends a packet that is open at the plane input. Its slice stays
empty, and the packet's later beats are discarded as beats outside a packet. A
header that waits in the input buffer starts its packet after run is cleared.

Starting BIST aborts every pass that has started and has not yet sent its
trailer, whether its members are still searching, its records are being sent
or it waits in the queue. The members go on searching while the march holds
the banks, so their lists are discarded. An aborted pass sends no further
records and still ends with exactly one trailer, in pass order. The trailer
carries the pass tag and member mask of the pass, and its count is the number
of records sent for the pass before the abort (0 to 16). Those records are the
first records of the full result of the pass, in order. When STATUS first
shows BIST running, at most one record of an aborted pass is still to come,
and it is already valid on ``m_axis_cand``. The output follows the stream
rules throughout, and a valid beat is held until ``tready`` is 1.

The trailer of an aborted pass follows once its members have ended their
lists, which is never later than the pass would have ended without BIST, and
it can fall during the march or after run is cleared. A member shows busy in
STATUS until its list has been drained, which can be before the trailer is
sent while ``tready`` is low, and the pass counts as queued until its trailer
is sent. PASS_COUNT counts that trailer like any other. Once every aborted pass has ended, STATUS reads 0 in ready, busy
and queued. A PASS_START that is written while BIST runs, or that is held
behind a busy slice or a full queue when BIST starts, is answered with SLVERR
and starts no pass. A pass can start again once run is cleared and
BIST running has fallen, and it is not aborted, even while an aborted pass
ahead of it is still ending.

Latency and throughput
----------------------

Without bank conflicts a candidate's last bank read is followed by its ranked
entry at most 12 cycles later. The fixed latencies around it, which a
testbench needs to measure that figure at the ports, are given in the
specification's latency table.

A slice gathers a candidate's 16 powers over its gather lanes (LANES, 8 by
default), one read per lane and bank a cycle, so a candidate needs at least
16/LANES cycles.

Slice partition
---------------

Each slice is the hardened partition ``hsd_slice``, with its own sign-off and
its own runs of the testbench. All of its ports are on ``clk``, and its
inputs come from registers of the top.

============= ===== ===== ====================================================
Port          Dir   Width Function
============= ===== ===== ====================================================
clk           in    1     Core clock
rst_n         in    1     Reset, active low, already synchronized by the top
load_valid    in    1     Tile beat valid
load_first    in    1     Header beat
load_last     in    1     Last beat of the tile
load_data     in    256   Beat data
cfg_valid     in    1     Search register write
cfg_addr      in    6     Register byte address bits [7:2]
cfg_data      in    32    Register field, bits [19:0] used
ctl_start     in    1     Pass start pulse
ctl_busy      out   1     Pass in progress
ctl_pass_end  out   1     Pulse after the end-of-list beat is taken
res_valid     out   1     Result beat valid
res_end       out   1     End-of-list beat
res_data      out   56    Record bits [55:0]
res_ready     in    1     Result beat taken
bist_en       in    1     Banks owned by memory BIST
bist_ce       in    1     BIST chip enable, all eight banks
bist_we       in    1     BIST write
bist_addr     in    8     BIST word address
bist_wbit     in    1     Bit repeated over the BIST word
bist_cmp      in    1     Compare the read data one cycle later
bist_clear    in    1     Clear the fail flags
bist_fail     out   8     Sticky fail flag of bank n
scan_in       in    8     Scan chain inputs
scan_enable   in    1     Scan shift
scan_out      out   8     Scan chain outputs
test_mode     in    1     Clock gates open, for scan
perf_gather   out   1     Gather cycle
perf_cand     out   1     Candidate completed
perf_access   out   4     Banks accessed, 0 to 8
============= ===== ===== ====================================================

One cycle of ``cfg_valid`` writes ``cfg_data`` into the search register at
byte address ``cfg_addr`` x 4, with the field placement of the Registers
table. The slice keeps its own copy of GEOMETRY, SEG_BASE, SEG_PITCH, MEAN,
SCALE and THRESH, and ignores every other address.

A tile arrives one beat a cycle on ``load_valid``, which has no ready. The
header beat has ``load_first`` at 1 and carries b0 in bits [21:0] and the tile
tag in bits [31:24]. The data beats follow in tile order, and ``load_last``
marks the final beat. A pass may start at the earliest in the cycle after
``load_last``.

``ctl_start`` is a one-cycle pulse, and the slice takes it only while it is
idle. ``ctl_busy`` is 1 from the cycle after ``ctl_start`` until the
end-of-list beat has been taken, and ``ctl_pass_end`` pulses once, in the
cycle after that beat is taken.

The result link follows ready/valid rules. Each beat with ``res_end`` at 0
carries a record in ``res_data``, best first, up to 16. One beat with
``res_end`` at 1 and no record closes the list, also when the list is empty.

While ``bist_en`` is 1 the banks belong to memory BIST. One cycle of
``bist_ce`` is one operation on all eight banks at ``bist_addr``, a write of a
word of all ``bist_wbit`` when ``bist_we`` is 1 and a read otherwise. With
``bist_cmp`` set on a read, the read data is compared one cycle later with
that word, and a mismatch in bank n sets ``bist_fail[n]``, which stays set
until ``bist_clear``.

``perf_gather`` is 1 in every cycle in which the slice gathers, from the
cycle after its start until its last candidate has been read from the banks.
``perf_cand`` is 1 in the cycle in which a candidate's 16 powers are complete.
``perf_access`` gives the number of banks whose chip enable was high in the
previous cycle.

Configuration writes and tile loads are not allowed while the slice is busy,
and tile loads are not allowed while ``bist_en`` is 1. The top refuses such
writes, holds such headers and gates such beats, so the slice does not check
them. A ``ctl_start`` while the slice is busy is ignored.
