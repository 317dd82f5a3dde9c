Crossbar trial implementation
=============================

The crossbar (``bank_xbar``, 8 lanes) was synthesized and placed on its own
at the SS corner to check the grant loop before the slice floorplan is fixed.
The grant is the path from a lane's head registers through the bank arbitration
and back to the head registers in the same cycle, and also out to the bank
address pins.

What was run
------------

Synthesis used Yosys with ``read_slang``, the RVT SS NLDM libraries of the
ASAP7 kit, flip-flops mapped to DFFHQNx1 only and ``abc -D 1000``. Placement
used OpenROAD on a square core at 55% utilization, with 2 threads:
``global_placement``, ``repair_design``, ``detailed_placement`` and
``repair_timing -setup``, with parasitics from ``estimate_parasitics
-placement``. The clock was ideal.

============================== ===========================================
Setting                        Value
============================== ===========================================
Clock                          1.0 ns, 30 ps setup uncertainty
OCV derate                     0.95 early, 1.05 late
Lane request inputs            200 ps after the clock (addr_gen registers)
Bank read data inputs          250 ps after the clock (macro output)
Bank address and enables       150 ps before the clock (BIST mux, setup)
``retire`` and ``req_ready``   300 ps before the clock
============================== ===========================================

The port budgets are estimates for a crossbar that sits in the pin channel
between the bank columns.

Results
-------

======= ======================================= =========== ============== ==============
Version Change                                  Synthesized WNS after      WNS after
                                                cells       repair_design  repair_timing
======= ======================================= =========== ============== ==============
1       Head register and two-entry queue       17,148      -786 ps        -148 ps
2       Four-entry ring, retire registered      16,819      -493 ps        -60 ps
3       Arbitration per lane                    16,582      -67 ps         +7.8 ps
4       Two-entry ring (committed)              14,995      met            +32.5 ps
======= ======================================= =========== ============== ==============

The committed version has 16,055 cells after placement (2,273 um2), of
which 3,112 are flip-flops, 826 are repair buffers and 234 are tap cells. All
cells are RVT.

The worst path through the arbiter goes from a head's one-hot age register
to a bank address pin:

::

  g_lane[0].age_reg[2]_reg/QN (DFFHQNx1_ASAP7_75t_R)  139.3   139.3 ^
  _15314_/Y (AO22x2_ASAP7_75t_R)     lane granted        75.1   501.1 ^
  _15581_/Y (AND2x2_ASAP7_75t_R)     bank grant          63.0   643.1 ^
  _15608_/Y (OR4x1_ASAP7_75t_R)      address mux         87.0   780.8 ^
  bank_addr[25] (out)                                          787.5 ^
  data required time                                           820.0
  slack (MET)                                                   32.5

The same grant returns to the lane registers (``count``, ring pointers, head
bank and age) at 798.5 ps, with 160.7 ps of slack. The worst path between
registers is the word register enable in the read stage, with 56.4 ps of
slack, where ``repair_design`` drove 64 loads through a chain of buffers.

Cause and fix
-------------

In version 1 the grant selected the next head for a head register and a
two-entry queue, about 90 flip-flops per lane, and the fanout buffering of
that select came after seven to nine levels of arbitration. Retirement of the
oldest candidate was also decided in the same cycle and fanned out to the age
of every queued request. Version 2 keeps the requests in a ring. Only the
head's one-hot bank and age, a wait flag, the pointers and the count depend on
the grant, and the next head is prepared before the grant is known.
Retirement is decided one cycle ahead into a flip-flop.

In version 2 ABC shared the lower-lane masks of the per-bank arbiters into a
ripple of six AND5 gates. In version 3 each lane computes its own grant from
pairwise terms. Another lane blocks it when both request the same bank and the
other holds an older candidate, or the same age from a lower lane. That keeps
the arbitration at about seven gate levels.

Version 4 cuts the ring to two entries. The next head bypasses an empty ring,
so two entries still take one request a cycle with a registered ready, and the
bench measured the same gather rate. This removed 1,587 cells.

Not checked
-----------

The trial has no clock tree, no routing and no extracted parasitics. Hold, the
FF corner and the other modes were not analysed. The bank macro and the
bank_ram multiplexer are represented only by the port budgets above, and the
macro timing rests on its typical-only view, so the 32.5 ps figure is an
estimate. Pins were placed by the tool around the block, not on the sides that
the slice floorplan will give them. Fourteen pins keep a slew up to 4 ps above
the 320 ps limit after ``repair_design``.
