Design review
=============

The architecture was reviewed before design work by working concrete cases
through it, and each fault below was shown with its failing case. The fixes
are part of the specification and the interface definition. Runs are named as in the
testbench (test=workload, test=latency, test=virus, test=bist and the bench
runs noise, ties, sources, b0, resets, stress and model). The gather figures
come from ``python3 model/gather_model.py``.

.. list-table::
   :header-rows: 1
   :widths: 3 38 7 36 16

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - The plane input bounds the chip. The reference tile (NB = 64, NZ = 7) is
       370 beats with its header for 960 candidates, so eight slices sharing
       one beat a cycle get 8 x 370 / 960 = 3.08 cycles per candidate against
       3.0 at eight lanes. No tile beats the floor of 2.92 cycles.
     - High
     - The throughput figure is the gather rate, which is what 16/LANES cycles
       before bank conflicts counts. The input-bound rate is measured in the
       same run and reported beside it. Segments are packed without padding.
     - test=workload
   * - 2
     - The power virus could not be produced. With bank clocks gated per
       access, a slice was active in only 71% of bank-cycles over a round of
       eight tiles, so the SRAM power was 28% low.
     - High
     - Bank clocks are gated per slice, only when it neither loads nor
       gathers. Passes can be restarted on resident tiles. The virus loads one
       slice at full rate while the other seven gather.
     - test=virus, power and IR at both levels
   * - 3
     - Oldest-first arbitration over 64 waiting requests with a same-word
       match needed about 21 gate levels (985 to 1,095 ps at SS in LVT) and
       most of a 7,500-cell cone in SLVT. A 32-source select on each of 1,024
       reassembly bits cost 11,000 to 15,000 cells.
     - High
     - Lanes own fixed harmonics, word reuse is decided in the lane, and each
       bank picks among the LANES lane heads by candidate age and then lane.
       Reassembly is per lane. The model gives 2.02 cycles per candidate at
       eight lanes on the reference tile.
     - model, trial synthesis and placed timing of bank_xbar at SS, SLVT share
   * - 4
     - M7 was not free over the slices. With M8 pins on the slice grid, the
       abstract blocked M7 over every slice, and about 400 wires a column had
       to climb in the 12 um channels.
     - High
     - A slice has no M7 metal, its supply pins are the M6 straps, and its
       abstract has no bloated layers. The top reaches the straps through via
       stacks outside reserved M7 corridors.
     - Slice LEF without M7 shapes, top global route without overflow
   * - 5
     - The clk to axil_clk relation was not modelled. With zero source latency
       a clk to axil_clk pair showed +52 ps hold slack, and -48 ps with a
       100 ps divider delay.
     - High
     - axil_clk is created on its port with the 0 to 100 ps source-latency
       window of the interface, and the two clocks are timed as related.
     - func timing at SS and FF with both ends of the window
   * - 6
     - A pass in which no candidate passed sent no tlast, so the host joined it
       to the next pass.
     - High
     - Every pass ends with a trailer that carries tlast, records carry the
       pass tag, and the result link has an end-of-list beat. A pass cut by
       rst_n ends without a trailer, and its records are told apart by pass
       tag.
     - noise, resets, model
   * - 7
     - Out-of-order completion decided which of two equal scores kept 16th
       place, so an untimed model could not predict the list.
     - Medium
     - Entries are ordered by score and then by the key (stage, tile tag, b,
       z) in the ranker and in the merge.
     - ties, model
   * - 8
     - On the finest grid 56 candidates of one tile read the same two powers
       for S2, so one detection filled all 16 places and hid a second source.
     - Medium
     - Stage s is judged only on its own grid, where b and z are multiples of
       16/s.
     - sources, model
   * - 9
     - Behind a reset synchronizer the TAP missed two TCK edges after trst_n,
       so TMS 0, 1, 1, 0, 0 ended in Run-Test/Idle and the instruction was
       lost. With TCK parked a synchronous trst_n reset nothing.
     - Medium
     - trst_n clears the TAP directly, the TAP is off the chains, and BIST
       controls reach the core through synchronizers and fall back to
       functional use on rst_n.
     - test=bist, resets
   * - 10
     - With segment origins in host registers, a tile of b0 = 64 loaded while
       the registers held origins for b0 = 0 read bin 128 for harmonic 16 of
       candidate (64, 0).
     - Medium
     - addr_gen derives round(h*b0/16) from the tile header, and the host
       registers hold only per-search values.
     - b0, model
   * - 11
     - Sized from synthesis area alone, the 134 x 120 um slice came out at 57
       to 62% utilization after scan, repair, clock tree and hold buffers.
     - Medium
     - The slice is sized at 1.3 times its synthesized area, 140 x 127 um,
       and the die at 610 x 305 um, until the first synthesis replaces them.
     - First synthesis, utilization after placement and routing
   * - 12
     - Pass membership was open. A PASS_START that names a slice whose tile
       is half loaded could search a partial tile, wait for the tile, or skip
       the slice, and the output could not be predicted.
     - Medium
     - The members are the named slices that hold a complete tile when
       PASS_START takes effect. A tile still loading belongs to a later pass,
       a named slice that is not a member adds nothing, and the trailer's
       member mask says which slices took part.
     - model, stress
   * - 13
     - The throughput target left loading out, and the reference tile cannot
       meet 3.0 with it (3.08). A tile of NB = 16, NZ = 42 and b0 = 16k+8 holds
       8,110 powers in 507 beats plus the header, which gives
       8 x 508 / 1,360 = 2.99 cycles per candidate.
     - Medium
     - test=workload uses that tile shape and holds input_cycles_per_candidate
       to 3.0 as well as the gather rate to 1.5 x 16/LANES.
     - test=workload
   * - 14
     - The virus as described (new words in eight distinct banks each cycle)
       cannot be produced. Because consecutive candidates reuse words, a
       gathering slice reads its banks in 15.1% of bank-cycles on the workload
       tile and 13.8% on the reference tile, and a loading slice writes 50%.
       The densest register setting (NB = 1, rows padded to four powers)
       reaches 46%.
     - High
     - The bank's Liberty charges 1.345 pJ on every clock edge whatever the
       chip enable, and bank clocks run for every cycle a slice is active. The
       virus keeps all slices active, restarting passes on resident tiles, so
       every bank draws its access power. bank_access_pct is reported from
       PERF_ACCESS (44.5% in test=virus, with NB = 1, NZ = 63 and a row
       pitch that spreads the harmonics over the banks) and is not read as the
       clock activity. The gap to every bank in every cycle stays open.
     - test=virus, power and IR at both levels
   * - 15
     - With fewer than eight lanes the loaded rate misses 3.0. At six lanes
       the workload tile gathers at 3.01 cycles (limit 4.0) but gives 3.41
       with loading, and four to seven lanes give 3.40 to 4.44.
     - Medium
     - LANES stays at 8, and the synthesis sizing does not lower the default.
     - test=workload, model
   * - 16
     - The M7 corridor was sized for about 400 wires (26 um). A column carries
       500 wires once scan, BIST, performance and both result links are
       counted, which is 32 um of M7 tracks at full use.
     - Medium
     - Each south-row slice has a column corridor sized at 60% track use
       plus the M7 strap pairs kept in it (59.0 um, 922 tracks for 466 nets)
       and centred on the pins of its nets, and a scan corridor of 120 tracks
       over the chain ends (spec, section M7 corridors).
     - Top global route without overflow in the corridors (route run 6: zero
       overflow)
   * - 17
     - A slice is ready when its tlast beat is accepted at the port, while the
       last words are still in the skid buffer and column registers. A
       PASS_START taking effect in that cycle would gather words that are not
       yet written.
     - Medium
     - The path from PASS_START to ctl_start is made longer than the path
       from the port to the bank write.
     - stress
   * - 18
     - The interface definition leaves open whether a PASS_START that is held behind
       a busy slice and then dropped by axil_rst_n still starts its pass when
       the slice becomes free.
     - Medium
     - The interface definition now states it: a held PASS_START that
       axil_rst_n drops starts no pass, and the host can tell from
       PASS_COUNT.
     - resets
   * - 19
     - The interface definition says that a pass with no member ends at once and
       also that passes end in the order they started. With an earlier pass
       stalled by m_axis_cand_tready = 0, the two rules give different
       outputs.
     - Low
     - The order rule takes precedence, so the empty pass's trailer follows
       every earlier pass. The interface definition now says so.
     - stress
   * - 20
     - The interface definition does not say whether a busy slice reads as ready in
       STATUS, so a host polling for ready slices cannot rely on the bit.
     - Low
     - A busy slice still holds a complete tile and reads as ready, as the
       interface definition now states. The model cases poll ready and not
       busy together.
     - model
   * - 21
     - The interface definition gives no outcome for b0 + NB - 1 above 2^22 - 1,
       where the 22-bit b field of a record wraps, or for NB = 0.
     - Low
     - NB = 0 is a tile without candidates, whose slice returns an empty
       list, and b is kept modulo 2^22, so the host keeps b0 at most
       2^22 - NB. The RTL walked 128 bins for NB = 0 and was changed.
     - model
   * - 22
     - The interface definition lists every scan port on clk, but the top
       also has axil_clk flip-flops, which need a chain of their own.
     - Low
     - The top's 6,606 clk flip-flops need seven chains of at most 1,000, so
       chains 64 to 70 are on clk and chain 71 holds the 83 axil_clk
       flip-flops, as the interface definition now says. Both clocks run at
       10 ns in shift mode, and the port constraints time chain 71 against
       axil_clk.
     - Scan shift simulation through every chain
   * - 23
     - The architecture listed a candidate-step host register, which the
       register map does not have.
     - Low
     - The candidate step is one bin and one row, with no register.
     - model
   * - 24
     - The interface definition did not say what BIST does to a pass in
       progress. With a pass on all eight slices gathering and two empty
       passes queued, setting run let the members go on reading banks that
       the march had taken over. The pass then sent 16 records of saturated
       score built from March data, and its trailer counted them as a result.
     - Medium
     - Starting BIST aborts every pass that has not sent its trailer. The
       merge drops its remaining records and drains its members' lists, and
       the pass ends with one trailer whose count is the records already
       sent, which are the first records of its full result. The interface
       definition states the rule and its STATUS and trailer consequences.
     - test=bist, case BIST started during a pass
   * - 25
     - The first routed slice, 169.344 x 155.520 um, held its cells at 50.0%
       of its core against the specification's 53%, with its lowest rows
       empty, and the 2:1 die over it (746.928 x 373.410 um, 278,910 um2)
       carried a 17.280 um strip free of cells at each side. The cut to 53%
       brings three faults of its own. The smaller die has fewer bumps (98 on
       a 14 x 7 grid, 120 before), each carrying more current and standing
       elsewhere against the slices. The die goal of 260,000 um2 leaves the
       band only about 4 um to grow, because the die stays at 2:1. And four
       slices and three channels must fill the die's width exactly on the
       0.432 um step, or the channels exceed 12 um.
     - Medium
     - The slice keeps its width and takes its height from the area with the
       growth measured on the routed slice (1.19): 146.880 um, 24,873 um2.
       The die follows at 712.368 x 356.130 um (1,649 steps of 0.432 um),
       and the bump grid, the feed points and the corridors follow by query,
       so the top's IR drop is judged on the new bump map.
     - Utilization check on the routed slice (slice route run 3), the top's
       floorplan log
   * - 26
     - Route run 11 missed hold by 59.0 ps at FF from the column 3 slices to
       the spine registers of ``u_spine_3``. The slices' clock tap hung on the
       first trunk node and reached the spine on a wire of its own, while the
       spine registers' clock climbed the corridor on 100.8 ps of wire. The
       tree was balanced at SS, and wires slow down less than cells from SS to
       FF.
     - High
     - Each column's slices hang on the column's spine node after the climb,
       so that the slices and the spine registers share it, and every register
       tap is padded to the slices' latency.
     - Route run 14's sign-off run and flat timing: every hold item passes,
       +6.2 ps at FF
   * - 27
     - Flat hold at FF read 12.8 ps worse than the top's own run with the
       slice views (route run 10). write_timing_model gives each slice output
       one arc, the nominal delay of its longest path, and leaves the slice's
       OCV out of its setup and hold arcs. Against the slice's own timing, the
       top read hold from ``res_data`` up to 101 ps better at FF and from
       ``perf_gather`` 183 ps better, and hold at every input about 11 ps
       better.
     - High
     - Each view's arcs are set from the slice's own timing with OCV in the
       session that writes it. The top reads a late view for setup and an
       early one for hold at each corner, and sign-off takes the late view at
       SS and the early one at TT and FF.
     - Flat timing on route run 14's sign-off data reads the top's own
       figures (hold +6.2 ps at FF, setup -18.1 ps at SS)
   * - 28
     - The power virus reaches 44.5% of bank-cycles by chip enable, where the
       specification's virus accesses every bank every cycle. A gathering
       slice reads a bank only when the next candidate needs a new word, and a
       loading slice writes four of its eight banks a cycle.
     - Medium
     - test=virus now runs tiles of NB = 2 with b0 mod 16 = 7 and segments
       that start on the last power of a word, so 12 of the 16 harmonics miss
       their word register on every candidate, and one pass per gathering
       slice, started again by a held PASS_START. It reaches 70.0% (44.5%
       before). The specification derives the cap within the frozen RTL:
       79.0% for any workload, 75.4% with one slice loading, and about 70%
       with the cycles between passes. The slice's power and IR now come from
       a gathering slice.
     - test=virus, the slice's sign-off run
   * - 29
     - The first IR run of the top (route run 10) found 57.8% drop on the
       upper VDD rail of the band's top row. The slices' grid halo stopped the
       M5 straps at the slice keep-out, so that rail had no via to the grid,
       and only its row's own rails joined it. The grid checks passed, because
       the rail is connected, and nothing before the IR run measured it.
     - High
     - The halo of the slices' grid is a row shorter above and below, so the
       straps reach that rail and the spine's lowest one (418 and 397 VDD
       vias across them, 34 and 85 before).
     - Route run 14's IR check: the band's top rail no longer leads (the
       worst drops stand at the corridor feet)
   * - 30
     - The IR check draws a hardened slice's current from the middle of each
       of its M6 supply pins. The middle of every south slice lay in its
       column corridor, where the top keeps only every second M7 strap pair,
       so the top's drop at a slice was the pin's own wire from its middle to
       a V6 5.4 um away: 14.2 mV (2.02%) at ``u_slice_2`` in route run 10,
       against the top's 1.6%. A static estimate of the grid alone with the
       slices' virus power read the same 14.2 mV, and doubling the M7 straps
       elsewhere over the slices changed it by less than 0.1 mV.
     - High
     - The slices' M7 straps are drawn by their own grid, relative to each
       slice, with one pair astride its middle that every corridor keeps, so
       each pin has a V6 beside its middle. The estimate falls to 1.21% VSS
       and 1.30% VDD on the 53% die with the slices alone.
     - Route run 14's IR check: the slices' middle points no longer lead
   * - 31
     - The top's routing view left the slice's pin strip open on M2 to M4 and
       M6. The global router put the climb from an M7 corridor down to the
       spine registers inside the strip and ran it along on M6, and the
       detailed router then shorted those nets to the slice's M5 pins and
       wires at its north edge (route runs 13 and 14), markers that no repair
       pass cleared.
     - Medium
     - The routing view covers M2 to M4 and M6 over the whole slice, strip
       included. Every slice pin is on M5, which keeps its strip open, so the
       pins are reached from the spine on M5 alone.
     - Route run 15, built from synthesis on the new view. Covering M6 over
       the strip took the via access from the pins, and two pins whose own
       wire inside the slice stood in the view as an obstruction under them
       had no access point (DRT-0073); such wires are now part of their pins
       in the view
   * - 32
     - The top's corridor blockage, which keeps the column corridors' M7
       tracks free of straps but for every second pair, reached from the
       corridor's head down to the die's edge, through the band. Its windows
       follow the slice's strap pairs, not the band's, so under every corridor
       the band kept no VDD M7 strap and only every second VSS one, and the
       band's top rows, where the corridors' foot buffers and the band's clock
       leaves stand, drew their current along M6 and the 0.12 um M5 straps.
       Route run 14's IR check read 3.73% on VDD and 2.97% on VSS there,
       against the top's 1.6%; the grid checks passed.
     - High
     - The blockage starts at the corridor's foot, so the band keeps the full
       M7 grid, and the band's top rows get an M6 pair of their own below the
       slices' keep-out. The grid rebuilt so on route run 14's routed
       database, with the sign-off run's own instance powers, read 1.34% VDD
       and 1.35% VSS in the band.
     - Route run 15's IR check: passes, 1.49% on both rails at two slices'
       middle points, the band at 1.32% VDD and 1.45% VSS
   * - 33
     - The top's tree stage balances its taps with every clock wire estimated
       on M5, but the router lays the trunk's 180 um hops and the corridor
       climbs on any of M4 to M7, whose resistance per um differs by 1.7
       times. In route run 15 the taps came -81 to +48 ps from where the tree
       stage had put them at SS, the register spread rose from 49.2 to 103.7
       ps, and column 1's plane-input port registers were clocked 54.5 ps
       before the mean against 50 ps.
     - High
     - The ECO balances the taps again on the routed parasitics, with clock
       buffers in front of each early tap beside those of the tree stage, so
       that only the short nets between them are routed again, then the
       slices' clock pins and the axil_clk root (flow/top/clock_tree.tcl).
       Setup paths that the later launch shortens are taken back by
       threshold-voltage swaps on the extracted layout, which move no wire
       (flow/top/vt_swap.tcl).
     - Route run 15's second ECO and its sign-off run: 19 buffers, every
       clocks item passes, the clk port registers within 33.3 ps of the mean
       at SS (54.5 ps before), setup +19.0 ps after the swaps
       (runs/top_route.rst)
   * - 34
     - A corridor net runs about 166 um on M7 between rows of parallel wires,
       and extraction gives it about 0.30 fF/um, twice the estimate, so a
       BUFx2 left by synthesis broke the 0.32 ns slew limit at SS (0.43 ns at
       u_base_2/_1469_/B). The ECO's slew repair buffered such nets midway,
       over the slice where no row stands, and the legalizer put the buffers
       at the driver's end, which made the slew worse (0.46 ns in route run
       15's sign-off run).
     - Medium
     - The ECO's slew repair leaves the corridor nets alone. Their drivers are
       made stronger in rounds, a buffer or inverter to a larger one of its
       kind, any other driver through a BUFx12 beside it, and the strongest
       one gets a second buffer where its net turns into the corridor
       (flow/top/corridor_drive.tcl). The mode selects' nets, constant in
       every mode, are left out.
     - Route run 15's second ECO and its sign-off run: 22 pins over the limit
       after the first ECO, 1 after the second, on the net that the head
       buffer now serves (runs/top_route.rst); the head buffer awaits a
       whole run
   * - 35
     - The top does not rebuild byte for byte. OpenROAD's
       ``optimize_mirroring``, which the scan and tree stages call after
       legalizing, sorts the nets by half-perimeter with an unstable sort
       after reading them out of a hash map keyed by each net's address, so
       nets of equal length are tried in memory order. On one placed
       database and one thread the scan stage mirrored 15,111 to 15,116 cells
       in 13 runs; without address randomization it gave 15,116 six times,
       but the tree stage still differed between two runs. The release run's
       tree and routes therefore differ from route run 15's on an identical
       placement.
     - Medium
     - None yet: the flow keeps the call. Without it the scan stage
       (three runs) and the tree stage (three runs) each gave identical
       databases, and global route repeated exactly in four runs; the call
       is to leave the top's stages once a whole run of the top has had that
       (runs/release.rst, Repeatability of the top).
     - Trials on the release's placed and scan databases (runs/release.rst)
   * - 36
     - The slices' test inputs (``scan_in``, ``test_mode``,
       ``scan_enable``) reach the slices' pins at the spine over long top
       wires, from the scan ports at the east end of the south edge along
       the band and up the corridors on M7. Flat timing of the version 1.0
       candidate (commit ``bbf42dc``, release databases) finds 66 such pins
       over the kit's 320 ps slew limit at SS, in every slice, the worst
       2,770 ps at ``u_slice_0/hold6979/A`` behind ``scan_in[3]``. The slice
       is timed with ideal input transitions and its Liberty view sets no
       slew limit on its pins, so neither level's sign-off judges them, and
       the top's repair stages, which read the same view, never buffer these
       nets. A stronger driver does not help, since the wire's resistance
       sets the slew: the release run's first ECO, which counted those pins,
       took the input buffers to BUFx24 and could not be routed (992
       markers).
     - Medium
     - Flat timing now counts every pin over its Liberty slew limit across
       the hierarchy and fails (commit ``bbf42dc``; pending row
       ``flat_timing``). The fix is open: a slew limit of 320 ps on every
       input pin of the slice's timing view, so that the top's repair
       stages place repeaters in the band and the spine and the top's
       sign-off judges the pins, and an input transition of that limit in
       the slice's own constraints. Both change the slice's views, from
       which every stage of the top is built. Shift timing keeps at least
       1.6 ns of setup at SS on these inputs flat, and setup and hold are
       met flat in every mode.
     - Found by a probe of the routed databases (runs/release.rst, First
       ECO of the release); flat timing of the release run (runs/release.rst,
       Release 1.0) covers it; no run covers the fix
   * - 37
     - The top's ECO wrote its layout a second time after extraction, for
       its threshold-voltage swaps, and extraction drops the detailed
       router's patches from the database in memory: the release run's
       ``final.odb`` at commit ``e5fce91`` kept 678 of route.odb's 66,665
       patches. Its sign-off run failed routing (26,995 minimum-area markers
       on M2, 6,100 on M4, 3,909 corner spacings on M3), drc (23,678
       V1.M2.EN.2, 3,171 M3.S.6, 599 M2.S.6, in the band) and lvs; the
       router's own count had been 0. The detailed router, started on that
       database, read 1.3 million markers.
     - High
     - The ECO runs in three sessions, and none writes its layout after it
       has extracted (commit ``9a19b30``, flow/top/eco_session.tcl). The
       seven wires that the GDS lacked against the database (gds/wires, on
       M2) were not traced to a cause in this run.
     - Release run's sign-off at ``e5fce91`` (runs/release.rst, Third ECO);
       the release run at ``9a19b30`` covers the fix
   * - 38
     - The detailed router lays every net that has guides afresh, and the
       global route stage's guides stay in the database, so each ECO of the
       top rerouted all 37,000 nets from guides, the unchanged nets' old
       guides included, rather than its changes: with guides on every net
       the router's track assignment laid 169,188 and 131,584 wires, with
       guides on the 19 changed nets alone 229 and 178. On the release's
       layout such ECOs stalled at 727, 703 and 671 markers.
     - High
     - The first ECO session takes every wire off and routes the whole top
       from the guides as the route stage does (0 markers in 20 passes at
       ``e5fce91``); the second session takes the guides off every net but
       its changes, so that the router routes those only (commits ``e5fce91``
       and ``9a19b30``).
     - Release run at ``e5fce91`` (first session) and at ``9a19b30`` (second
       session)
   * - 39
     - The ECO judged slew and hold on the route stage's wires, which its
       own routing then replaced: after the whole top was routed again,
       ``scan_enable_69_net`` (38 loads in the band beside its driver, 3 at
       the spine 150 um up a corridor), made BUFx24 at 299.5 ps, read
       0.559 ns at SS at its far loads (27 pins over 0.32 ns in the
       release's sign-off at ``e5fce91``), and hold read -2.3 ps at FF on
       four scan paths between band registers.
     - High
     - A second session repairs slew and drives the corridor nets again on
       the extracted wires (a buffer at the corridor's head for
       ``scan_enable_69_net``) and routes only those changes; a third swaps
       cells on hold paths under the 10 ps margin one threshold voltage
       slower where setup keeps 25 ps (commit ``9a19b30``). On the
       ``e5fce91`` layout the hold swaps took FF hold from -2.3 to +6.2 ps
       (163 cells) with setup at SS unchanged at +17.5 ps, in a trial.
     - Release run at ``9a19b30``
   * - 40
     - A pass left the queue count when its trailer entered the output
       register of ``cand_out``, so a trailer waiting there for ``tready``
       belonged to no count. With ``tready`` held at 0, STATUS read 7 queued
       after eight PASS_STARTs and a ninth PASS_START was answered OKAY after
       9 cycles; with tready dropped on trailers only, STATUS read 0x0007FEFF.
     - Medium
     - ``cand_out`` flags a trailer in its output register, and the top adds
       it to the count that STATUS[19:16] and the eight-pass hold read
       (commit ``bfe4029``).
     - Queue test (run at the end of stress, and alone as +test=queue)
   * - 41
     - The top ECO's second session gave guides to its 19 changed nets only.
       The clock root nets, routed at double spacing by a non-default rule,
       kept their wires without guides, and the router judged those wires
       against the rails at double spacing where it had accepted them while
       routing them: it stalled at 63 markers, all on unchanged nets, and its
       stubborn-tiles passes on 14 threads grew past the machine's 47 GB.
     - High
     - Nets with a non-default rule lose their wires and keep their guides in
       the second session, so the router lays them again with the changes,
       on 6 threads (commit ``8cc8857``).
     - Release run at ``8cc8857`` and later
