// Runs of the testbench

  // Sustained search, all eight slices fed back to back
  task automatic run_workload();
    int rounds = 3;
    int tiles;
    int candidates_per_tile = 16 * 85;
    logic [31:0] gather;
    logic [31:0] candidates;
    real gather_per_candidate;
    real input_per_candidate;
    longint first_beat;
    longint last_trailer;
    longint round_one_trailer;

    void'($value$plusargs("rounds=%d", rounds));
    if (rounds < 2) begin
      rounds = 2;
    end
    tiles = 8 * rounds;
    watchdog_cycles = 5000 * rounds + 20000;
    bring_up();

    // Noise with one source per tile
    set_noise(0, 65536);
    for (int i = 0; i < tiles; i++) begin
      add_source(16 * i + 8 + (5 * i) % 16, (13 * i) % 85 - 42, 5000 + 1500 * (i % 5));
    end
    program_geometry(8, 16, 42);
    if ((layout_powers + 15) / 16 != 507) begin
      fail($sformatf("workload tile has %0d data beats", (layout_powers + 15) / 16));
    end
    program_noise_stages(32768, 18919, 6000, 10);
    check_search_registers("workload setup");
    clear_perf();

    // Queue every tile at once
    for (int i = 0; i < tiles; i++) begin
      queue_tile(i % 8, 16 * i + 8, i);
    end
    note($sformatf("%0d tiles of %0d beats queued", tiles, (layout_powers + 15) / 16 + 1));

    // Start each tile's pass once its last beat is taken
    for (int i = 0; i < tiles; i++) begin
      while (u_plane.tiles_loaded <= i) begin
        @(posedge clk);
      end
      start_pass(8'(1 << (i % 8)));
      if (i % 8 == 7) begin
        note($sformatf("round %0d loaded", i / 8 + 1));
      end
    end
    wait_passes();
    note($sformatf("%0d passes ended", trailers_seen));

    // Counters and status
    check_perf("workload");
    check_status(8'hFF, 8'h00, 0, "workload end");
    check_pass_count("workload end");

    // Figures
    reg_read(REG_PERF_GATHER, gather);
    reg_read(REG_PERF_CANDS, candidates);
    gather_per_candidate = real'(gather) / real'(candidates == 0 ? 1 : candidates);
    first_beat = u_plane.first_beat_cycle;
    last_trailer = u_monitor.trailer_cycles[tiles - 1];
    round_one_trailer = u_monitor.trailer_cycles[7];
    input_per_candidate = real'(last_trailer - round_one_trailer) / real'((rounds - 1) * candidates_per_tile);
    note($sformatf("first beat to last trailer: %0d cycles, %0.3f per candidate of a slice", last_trailer - first_beat,
                   real'(last_trailer - first_beat) / real'(rounds * candidates_per_tile)));
    $display("FIGURE gather_cycles_per_candidate %0.3f", gather_per_candidate);
    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE input_cycles_per_candidate %0.3f", input_per_candidate);
    $display("FIGURE cycles %0d", last_trailer - first_beat);
    if (input_per_candidate > 3.0) begin
      fail($sformatf("input_cycles_per_candidate %0.3f is over 3.0", input_per_candidate));
    end
    if (gather_per_candidate * real'(lanes) / 16.0 > 1.5) begin
      fail($sformatf("gather rate %0.3f is over 1.5 times 16/lanes", gather_per_candidate));
    end
  endtask

  // Start to first record of single, conflict-free candidates
  task automatic run_latency();
    int worst = -1000;
    longint response;
    watchdog_cycles = 20000;
    bring_up();
    set_noise(0, 65536);

    // One candidate a tile, harmonic h alone in word h-1
    reg_write(REG_GEOMETRY, 32'h0000_0001);
    for (int h = 1; h <= 16; h++) begin
      reg_write(REG_SEG_BASE + 12'(4 * (h - 1)), 32'(4 * (h - 1) + (h - 1) % 4));
      reg_write(REG_SEG_PITCH + 12'(4 * (h - 1)), 32'd1);
    end
    for (int stage = 0; stage < 4; stage++) begin
      program_stage(stage, 0, 500 >> stage, -1);
    end
    for (int s = 0; s < SLICES; s++) begin
      queue_random_tile(s, 16 * (37 * s + 5), 8'h80 + s, plane_seed + 17 * s, 64);
    end
    wait_plane_idle();
    clear_perf();

    // One pass at a time with tready high
    for (int round = 0; round < 2; round++) begin
      for (int s = 0; s < SLICES; s++) begin
        int latency;
        int read_to_rank;
        start_pass(8'(1 << s));
        response = u_axil.write_response_cycle;
        wait_passes();
        latency = int'(u_monitor.first_record_cycles[u_monitor.first_record_cycles.size() - 1] - response);
        read_to_rank = latency - START_TO_FIRST_READ - RANK_TO_OUTPUT - (16 / lanes - 1);
        note($sformatf("slice %0d: %0d cycles from write response to first record", s, latency));
        if (read_to_rank > worst) begin
          worst = read_to_rank;
        end
      end
    end
    check_perf("latency");
    check_pass_count("latency");
    $display("FIGURE read_to_rank_cycles %0d", worst);
    if (worst > 12) begin
      fail($sformatf("last read to ranked entry takes %0d cycles", worst));
    end
  endtask

  // Keep the stop flag at module scope, because under Verilator the restart process did not
  // see a change of a task-local flag
  bit stop_restarts = 0;

  // Power virus with one slice loading and seven restarting passes
  task automatic run_virus();
    int nb = 2;
    int nz = 63;
    int residue = 7;
    int window = 2000;
    int loader_tiles;
    logic [31:0] access;
    logic [31:0] cycles;
    logic [31:0] gather;
    logic [31:0] candidates;
    real percent;
    void'($value$plusargs("window=%d", window));
    void'($value$plusargs("virus_nb=%d", nb));
    watchdog_cycles = window + 12000;
    bring_up();

    // Rows 32 powers apart keep each harmonic in one bank and give every row its own word,
    // and harmonics h and h+8 share a bank because one lane reads them in turn.
    // Each segment starts on the last power of a word and b0 mod 16 is 7, so the second
    // bin of a row moves 12 of the 16 harmonics into the next word and next bank, and
    // those harmonics miss the word register on every candidate.
    reg_write(REG_GEOMETRY, 32'({6'(nz), 1'b0, 7'(nb)}));
    for (int h = 1; h <= 16; h++) begin
      reg_write(REG_SEG_BASE + 12'(4 * (h - 1)), 32'(4 * ((h - 1) % 8) + 1024 * ((h - 1) / 8) + 3));
      reg_write(REG_SEG_PITCH + 12'(4 * (h - 1)), 32'd32);
    end
    program_noise_stages(32768, 18919, 6000, 20);

    // Random resident tiles for the gathering slices
    for (int s = 1; s < SLICES; s++) begin
      queue_random_tile(s, 16 * 50 * s + residue, s, plane_seed * 31 + s, TILE_POWERS);
    end
    wait_plane_idle();
    note("seven tiles resident");

    // Random tiles for slice 0, back to back
    loader_tiles = (window + 2500) / 513 + 1;
    for (int k = 0; k < loader_tiles; k++) begin
      queue_random_tile(0, 16 * k, 8'h40 + k, plane_seed * 977 + k, TILE_POWERS);
    end

    // One pass per gathering slice, written again at once. The write is held while the
    // slice is busy, so its next pass starts as soon as the merge has taken its list.
    stop_restarts = 0;
    fork
      while (!stop_restarts) begin
        for (int s = 1; s < SLICES; s++) begin
          if (!stop_restarts) begin
            start_pass(8'(1 << s));
          end
        end
      end
    join_none

    // Measure over a window in steady state
    wait_cycles(1200);
    clear_perf();
    $display("FIGURE virus_window_start_ns %0.1f", $realtime);
    wait_cycles(window);
    $display("FIGURE virus_window_end_ns %0.1f", $realtime);
    reg_read(REG_PERF_ACCESS, access);
    reg_read(REG_PERF_CYCLES, cycles);
    reg_read(REG_PERF_GATHER, gather);
    reg_read(REG_PERF_CANDS, candidates);
    percent = 100.0 * real'(access) / (64.0 * real'(cycles == 0 ? 1 : cycles));
    note($sformatf("window: %0d bank accesses, %0d gather cycles, %0d candidates in %0d cycles", access, gather, candidates,
                   cycles));
    $display("FIGURE bank_access_pct %0.1f", percent);
    if (u_plane.idle()) begin
      fail("loading slice stopped before the end of the window");
    end

    // Drain, then check the last tile of the loading slice
    stop_restarts = 1;
    wait_passes();
    wait_plane_idle();
    wait_passes();
    start_pass(8'h01);
    wait_passes();
    check_status(8'hFF, 8'h00, 0, "virus end");
    check_pass_count("virus end");
  endtask

  // Memory BIST through the TAP, then functional traffic
  task automatic run_bist();
    logic [3:0] captured;
    logic [127:0] data_out;
    logic [31:0] status;
    logic [31:0] access;
    longint running_cycle;
    longint done_cycle;
    int waited;
    logic [3:0] bypass_codes [4] = '{IR_BYPASS, 4'b0010, 4'b0111, 4'b1000};
    watchdog_cycles = 40000;
    bring_up();

    // TAP access on the first edges after trst_n
    u_jtag.reset_pulse();
    u_jtag.check_idcode("first access after trst_n");
    u_jtag.reset_pulse();
    u_jtag.dr_scan(32, '0, data_out);
    if (data_out[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE after trst_n without an instruction scan: %h", data_out[31:0]));
    end

    // BYPASS for its own code and for unused codes
    foreach (bypass_codes[i]) begin
      logic [3:0] code;
      code = bypass_codes[i];
      u_jtag.ir_scan(code, captured);
      if (captured !== 4'b0001) begin
        fail($sformatf("instruction register captured %b", captured));
      end
      u_jtag.dr_scan(10, 128'h2A5, data_out);
      if (data_out[9:0] !== 10'h14A) begin
        fail($sformatf("BYPASS with code %b shifted out %h", code, data_out[9:0]));
      end
    end
    note("TAP identity and bypass checked");

    // A tile before BIST
    set_noise(0, 65536);
    program_geometry(5, 6, 3);
    program_noise_stages(32768, 18919, 6000, 0);
    load_tile(2, 16 * 9 + 5, 8'h22);
    clear_perf();

    // Start March C-
    u_jtag.ir_scan(IR_BIST_CTRL, captured);
    u_jtag.dr_scan(1, 128'h1, data_out);
    if (data_out[0] !== 1'b0) begin
      fail("BIST_CTRL captured run before it was set");
    end
    waited = 0;
    do begin
      reg_read(REG_STATUS, status);
      waited++;
    end while (!status[24] && waited < 100);
    running_cycle = cycle;
    bist_running = 1;
    if (!status[24]) begin
      fail("STATUS never showed BIST running");
    end
    if (status[7:0] !== 8'h00) begin
      fail($sformatf("slices still ready while BIST runs: STATUS %h", status));
    end
    for (int s = 0; s < SLICES; s++) begin
      slice_ready[s] = 0;
    end
    note("BIST running");

    // Input stalls and PASS_START is refused while BIST runs
    queue_tile(3, 16 * 11 + 5, 8'h33);
    start_pass(8'h04, RESP_SLVERR);
    u_jtag.dr_scan(1, 128'h1, data_out);
    if (data_out[0] !== 1'b1) begin
      fail("BIST_CTRL does not capture run");
    end

    // Wait for done
    waited = 0;
    do begin
      reg_read(REG_STATUS, status);
      waited++;
    end while (!status[25] && waited < 2000);
    done_cycle = cycle;
    bist_running = 0;
    note($sformatf("BIST done %0d cycles after it was seen running", done_cycle - running_cycle));
    if (!status[25]) begin
      fail("BIST never finished");
    end
    if (done_cycle - running_cycle > 3000) begin
      fail($sformatf("March C- took %0d cycles", done_cycle - running_cycle));
    end

    // Result through the TAP
    u_jtag.ir_scan(IR_BIST_STATUS, captured);
    u_jtag.dr_scan(66, '0, data_out);
    if (data_out[65:0] !== 66'h1) begin
      fail($sformatf("BIST_STATUS %h: expected done and no failing bank", data_out[65:0]));
    end
    reg_read(REG_PERF_ACCESS, access);
    if (longint'(access) != BIST_ACCESSES) begin
      fail($sformatf("PERF_ACCESS counted %0d BIST accesses, expected %0d", access, BIST_ACCESSES));
    end
    if (s_axis_plane_tready !== 1'b0) begin
      fail("plane input ready before run was cleared");
    end

    // March C- leaves every word at zero
    for (int s = 0; s < SLICES; s++) begin
      for (int p = 0; p < TILE_POWERS; p++) begin
        bank_power[s][p] = '0;
        power_known[s][p] = 1;
      end
    end

    // Pauses in both scans, and scans that update what they captured
    u_jtag.ir_scan_paused(IR_BIST_CTRL, 2, captured);
    if (captured !== 4'b0001) begin
      fail($sformatf("paused instruction scan captured %b", captured));
    end
    u_jtag.dr_capture_update();
    u_jtag.ir_capture_update();
    u_jtag.dr_scan_paused(32, 13, '0, data_out);
    if (data_out[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("paused IDCODE scan after an update of the captured instruction: %h", data_out[31:0]));
    end
    reg_read(REG_STATUS, status);
    if (status[25] !== 1'b1) begin
      fail($sformatf("STATUS %h: done lost after an update of the captured run bit", status));
    end
    note("TAP pause and capture-update paths checked");

    // Return the banks to functional use
    u_jtag.ir_scan(IR_BIST_CTRL, captured);
    u_jtag.dr_scan(1, 128'h0, data_out);
    if (data_out[0] !== 1'b1) begin
      fail("BIST_CTRL lost run before it was cleared");
    end
    waited = 0;
    do begin
      reg_read(REG_STATUS, status);
      waited++;
    end while (status[24] && waited < 100);
    if (status[24]) begin
      fail("BIST still running after run was cleared");
    end
    wait_plane_idle();
    note("banks back in functional use");

    // Functional traffic after BIST
    clear_perf();
    start_pass(8'h04);
    if (last_pass.members != 8'h00) begin
      fail("slice 2 should be empty after BIST");
    end
    start_pass(8'h08);
    u_plane.push_header(5, 16 * 4 + 5, 8'h55, 1'b1);
    wait_plane_idle();
    wait_passes();
    for (int stage = 0; stage < 4; stage++) begin
      program_stage(stage, 0, 4096, -1);
    end
    start_pass(8'h28);
    wait_passes();
    check_perf("after BIST");
    check_status(8'h28, 8'h00, 0, "after BIST");
    check_pass_count("after BIST");

    run_stopped_march();
    run_bist_during_pass();
  endtask

  // Mark every pass not yet ended as one that BIST may abort
  task automatic expect_abort();
    foreach (expected_passes[i]) begin
      expected_passes[i].aborted = 1'b1;
    end
  endtask

  // Wait for the first STATUS with BIST running, then count the records that still follow
  task automatic mark_bist_running(output bit record_pending);
    wait_bist_running(1, "BIST started during a pass");
    record_pending = m_axis_cand_tvalid === 1'b1 && m_axis_cand_tlast === 1'b0;
    u_monitor.records_after_mark = 0;
    u_monitor.abort_mark = 1;
    bist_started();
  endtask

  task automatic check_records_after_mark(bit record_pending, string when);
    u_monitor.abort_mark = 0;
    if (u_monitor.records_after_mark > int'(record_pending)) begin
      fail($sformatf("%0s: %0d records of aborted passes after STATUS showed BIST running, %0d was valid then", when,
                     u_monitor.records_after_mark, record_pending));
    end
  endtask

  // Check STATUS with aborted passes still to end. Members of a pass that waits behind another stay
  // busy, and the members of the pass at the output may already have handed over their lists.
  task automatic check_status_aborted(logic [7:0] ready, logic [7:0] waiting, logic [7:0] members, int queued,
                                      bit running, string when);
    logic [31:0] status;
    reg_read(REG_STATUS, status);
    if (status[7:0] !== ready || (status[15:8] & waiting) !== waiting || (status[15:8] & ~members) !== 8'h00 ||
        status[19:16] !== 4'(queued) || status[24] !== running) begin
      fail($sformatf("%0s: STATUS %h, expected ready %h, busy %h or up to %h, %0d queued, BIST running %0d", when,
                     status, ready, waiting, members, queued, running));
    end
  endtask

  // BIST started while passes are sent, queued, held and searching
  task automatic run_bist_during_pass();
    logic [3:0] captured;
    logic [127:0] data_out;
    logic [31:0] status;
    bit pending;
    int records_before;
    int trailers_before;

    // Tiles for six slices, thresholds that fill every list
    set_noise(0, 65536);
    program_geometry(8, 16, 10);
    program_noise_stages(32768, 18919, 6000, 0);
    for (int s = 0; s < 6; s++) begin
      queue_tile(s, 16 * (100 + s) + 8, 8'h70 + 8'(s));
    end
    wait_plane_idle();

    // Stop the output after a few records of the first pass
    u_monitor.ready_hold = 1;
    records_before = records_seen;
    start_pass(8'h03);
    start_pass(8'h0C);
    start_pass(8'h30);
    wait_cycles(800);
    u_monitor.ready_hold = 0;
    while (records_seen < records_before + 5) begin
      @(posedge clk);
    end
    u_monitor.ready_hold = 1;
    wait_cycles(4);
    note($sformatf("first pass stopped after %0d records", records_seen - records_before));

    // A PASS_START held behind busy slice 0 is refused when BIST starts
    fork
      start_pass(8'h01, RESP_SLVERR);
    join_none
    wait_cycles(100);
    if (!u_axil.write_active) begin
      fail("PASS_START on busy slice 0 was not held");
    end

    // Start BIST with one pass sending, two queued and the output stopped
    expect_abort();
    trailers_before = trailers_seen;
    u_jtag.ir_scan(IR_BIST_CTRL, captured);
    u_jtag.dr_scan(1, 128'h1, data_out);
    mark_bist_running(pending);
    while (u_axil.write_active) begin
      @(posedge clk);
    end
    wait_cycles(200);
    check_status_aborted(8'h00, 8'h3C, 8'h3F, 3, 1, "aborted passes behind a stopped output");
    reg_expect(REG_PASS_COUNT, 32'(trailers_before), "PASS_COUNT before the aborted trailers");

    // Clear run, then start a pass that is not aborted while the aborted ones still wait
    bist_running = 0;
    u_jtag.dr_scan(1, 128'h0, data_out);
    wait_bist_running(0, "run cleared with aborted passes waiting");
    load_tile(6, 16 * 106 + 8, 8'h76);
    start_pass(8'h40);
    check_status_aborted(8'h40, 8'h7C, 8'h7F, 4, 0, "new pass behind aborted passes");

    // Let the stream go under back-pressure
    u_monitor.ready_percent = 50;
    u_monitor.ready_hold = 0;
    wait_passes();
    u_monitor.ready_percent = 100;
    check_records_after_mark(pending, "output stopped at BIST start");
    check_status(8'h40, 8'h00, 0, "after aborted passes");
    check_pass_count("after aborted passes");
    note("passes aborted while sending and queued checked");

    // Start BIST while the members of two passes search
    for (int s = 0; s < 4; s++) begin
      queue_tile(s, 16 * (110 + s) + 8, 8'h78 + 8'(s));
    end
    wait_plane_idle();
    trailers_before = trailers_seen;
    start_pass(8'h0F);
    wait_cycles(150);
    start_pass(8'h40);
    expect_abort();
    u_jtag.dr_scan(1, 128'h1, data_out);
    mark_bist_running(pending);
    wait_passes();
    check_records_after_mark(pending, "members searching at BIST start");

    // Both trailers fall during the march, and STATUS is idle behind them
    reg_read(REG_STATUS, status);
    if (status[24] !== 1'b1 || status[25] !== 1'b0 || status[19:0] !== 20'd0) begin
      fail($sformatf("STATUS %h after the aborted passes ended, expected only BIST running", status));
    end
    if (trailers_seen != trailers_before + 2) begin
      fail($sformatf("%0d trailers for two aborted passes", trailers_seen - trailers_before));
    end
    check_pass_count("aborted during the search");
    start_pass(8'h40, RESP_SLVERR);

    // March to the end, then search again
    wait_bist_done();
    bist_running = 0;
    u_jtag.dr_scan(1, 128'h0, data_out);
    wait_bist_running(0, "run cleared after the march");
    for (int s = 0; s < SLICES; s++) begin
      for (int p = 0; p < TILE_POWERS; p++) begin
        bank_power[s][p] = '0;
        power_known[s][p] = 1;
      end
    end
    u_plane.push_header(2, 16 * 120 + 8, 8'h7A, 1'b1);
    queue_tile(3, 16 * 121 + 8, 8'h7B);
    wait_plane_idle();
    clear_perf();
    start_pass(8'h0C);
    wait_passes();
    check_perf("after aborted passes");
    check_status(8'h0C, 8'h00, 0, "BIST during a pass end");
    check_pass_count("BIST during a pass end");
    note("passes aborted while searching checked");
  endtask

  // Poll STATUS until BIST done
  task automatic wait_bist_done();
    logic [31:0] status;
    int waited = 0;
    do begin
      reg_read(REG_STATUS, status);
      waited++;
    end while (!status[25] && waited < 2000);
    if (!status[25]) begin
      fail("BIST never finished");
    end
  endtask

  // March stopped in up(r0, w1), then a search of the words it left
  task automatic run_stopped_march();
    localparam int SCAN_ADDRESS = 100;
    localparam int MARGIN = 16;
    logic [3:0] captured;
    logic [127:0] data_out;
    logic [31:0] status;
    longint start_cycle;
    longint length;
    int reached;
    int ones_end;
    int zeros_start;
    int waited;

    // Start a second march
    u_jtag.ir_scan(IR_BIST_CTRL, captured);
    u_jtag.dr_scan(1, 128'h1, data_out);
    start_cycle = cycle;
    waited = 0;
    do begin
      reg_read(REG_STATUS, status);
      waited++;
    end while (!status[24] && waited < 100);
    if (!status[24]) begin
      fail("second march never showed BIST running");
    end
    bist_running = 1;
    for (int s = 0; s < SLICES; s++) begin
      slice_ready[s] = 0;
    end

    // Wait for up(r0, w1) to pass the scan address
    while (cycle < start_cycle + 256 + 2 * SCAN_ADDRESS) begin
      @(posedge clk);
    end

    // Clear run with a scan of the same length, so that both updates lag their scans equally.
    bist_running = 0;
    u_jtag.dr_scan(1, 128'h0, data_out);
    length = cycle - start_cycle;
    waited = 0;
    do begin
      reg_read(REG_STATUS, status);
      waited++;
    end while (status[24] && waited < 100);
    if (status[24]) begin
      fail("BIST still running after run was cleared early");
    end

    // Expect ones below the reached address and zeros above it
    reached = int'((length - 256) / 2);
    ones_end = 32 * (reached - MARGIN);
    zeros_start = 32 * (reached + MARGIN);
    note($sformatf("march stopped after %0d cycles, near address %0d of up(r0, w1)", length, reached));
    for (int s = 0; s < SLICES; s++) begin
      for (int p = 0; p < TILE_POWERS; p++) begin
        bank_power[s][p] = p < ones_end ? 16'hFFFF : 16'h0000;
        power_known[s][p] = p < ones_end || p >= zeros_start;
      end
    end

    // Make the slices ready on those words
    for (int s = 0; s < SLICES; s++) begin
      u_plane.push_header(s, 16 * (60 + s), 8'hB0 + 8'(s), 1'b1);
    end
    wait_plane_idle();

    // Read ones for harmonics 1 to 8 and zeros for 9 to 16, two candidates a slice
    reg_write(REG_GEOMETRY, 32'h0000_0002);
    for (int h = 1; h <= 16; h++) begin
      int base;
      if (h <= 8) begin
        base = (h - 1) * ((ones_end - 2) / 7);
      end else begin
        base = zeros_start + (h - 9) * ((TILE_POWERS - zeros_start - 2) / 7);
      end
      reg_write(REG_SEG_BASE + 12'(4 * (h - 1)), 32'(base));
      reg_write(REG_SEG_PITCH + 12'(4 * (h - 1)), 32'd1);
    end

    // Score 100 to 400 on those sums
    for (int stage = 0; stage < 4; stage++) begin
      int ones = stage < 3 ? 2 << stage : 8;
      program_stage(stage, ones * 65535 - 100 * (stage + 1), 4096, 0);
    end

    // Search every slice
    clear_perf();
    start_pass(8'hFF);
    if (last_pass.count != 16) begin
      fail($sformatf("pass over the march contents predicts %0d records", last_pass.count));
    end
    wait_passes();
    check_perf("after a stopped march");
    check_status(8'hFF, 8'h00, 0, "after a stopped march");
    check_pass_count("after a stopped march");
  endtask

  // Merged noise passes, empty passes and clamps
  task automatic run_noise();
    logic [31:0] status;
    int beats;
    watchdog_cycles = 30000;
    bring_up();
    set_noise(1000, 20000);
    program_geometry(4, 12, 6);
    program_noise_stages(11000, 5773, 5000, 5);
    for (int s = 0; s < SLICES; s++) begin
      queue_tile(s, 16 * (3 + 7 * s) + 4, 8'h40 + 8'(s));
    end
    wait_plane_idle();
    check_status(8'hFF, 8'h00, 0, "eight tiles loaded");
    clear_perf();

    // Merge of every slice
    start_pass(8'hFF);
    u_monitor.ready_percent = 50;
    start_pass(8'hA5);
    start_pass(8'h5A);
    wait_passes();
    u_monitor.ready_percent = 100;
    note("merged passes checked");

    // Noise only, with thresholds above any score
    for (int stage = 0; stage < 4; stage++) begin
      longint top = longint'(2 << stage) * 21000;
      int limit = stage_score(top, stage);
      program_stage(stage, int'(stage_mean(stage)), int'(stage_scale(stage)), limit);
    end
    start_pass(8'h3C);
    if (last_pass.count != 0) begin
      fail("noise-only pass predicts records");
    end
    wait_passes();

    // Negative products clamp at -32768 and never pass
    for (int stage = 0; stage < 4; stage++) begin
      program_stage(stage, 20'hFFFFF, 16'hFFFF, -32768);
    end
    start_pass(8'hC3);
    if (last_pass.count != 0) begin
      fail("clamped pass predicts records");
    end
    wait_passes();

    // Negative scores that pass, then scores that clamp at 32767
    for (int stage = 0; stage < 4; stage++) begin
      program_stage(stage, (2 << stage) * 14000, 700 * (stage + 1), -9000 - 1000 * stage);
    end
    start_pass(8'h81);
    wait_passes();
    for (int stage = 0; stage < 4; stage++) begin
      program_stage(stage, 0, 16'hFFFF, 32766);
    end
    start_pass(8'h18);
    wait_passes();
    note("empty and clamped passes checked");

    // A pass with no member
    start_pass(8'h00);
    wait_passes();

    // A loading slice is not a member
    program_noise_stages(11000, 5773, 5000, 5);
    prepare_tile(16 * 70 + 4);
    beats = (tile_length + 15) / 16;
    u_plane.push_header(6, 16 * 70 + 4, 8'h66, 1'b0);
    for (int j = 0; j < beats - 1; j++) begin
      u_plane.push_data(j, 1'b0);
    end
    wait_plane_idle();
    check_status(8'hBF, 8'h00, 0, "slice 6 loading");
    start_pass(8'h40);
    wait_passes();
    u_plane.push_data(beats - 1, 1'b1);
    wait_plane_idle();
    start_pass(8'h40);
    wait_passes();
    if (last_pass.members != 8'h40) begin
      fail("slice 6 should be a member once loaded");
    end

    check_score_edges();
    check_perf("noise");
    check_status(8'hFF, 8'h00, 0, "noise end");
    check_pass_count("noise end");
  endtask

  // One-beat tile whose stage sums step by one per slice
  function automatic int edge_power(int h, int slice);
    if (h == 1) begin
      return 30000 + slice;
    end
    if (h == 2) begin
      return 30000;
    end
    if (h <= 4) begin
      return 20000;
    end
    return h <= 8 ? 10000 : 5000;
  endfunction

  // Scale and difference that give a product exactly
  function automatic bit scale_for_product(longint product, longint stage_sum, output int scale,
                                           output longint difference);
    int start = $urandom_range(65535, 1);
    for (int i = 0; i < 65535; i++) begin
      int trial = 1 + (start + i) % 65535;
      if (product % trial == 0) begin
        difference = product / trial;
        if (stage_sum - difference >= 0 && stage_sum - difference < (longint'(1) << 20)) begin
          scale = trial;
          return 1;
        end
      end
    end
    return 0;
  endfunction

  // Scores at rounding and clamp edges
  task automatic check_score_edges();
    // Load one-beat tiles
    for (int s = 0; s < SLICES; s++) begin
      for (int p = 0; p < 16; p++) begin
        tile_buffer[p] = 16'(edge_power(p + 1, s));
      end
      tile_length = 16;
      u_plane.push_tile(s, 16 * (80 + s), 8'hE0 + 8'(s));
    end

    // Read harmonic h at power h-1
    reg_write(REG_GEOMETRY, 32'h0000_0001);
    for (int h = 1; h <= 16; h++) begin
      reg_write(REG_SEG_BASE + 12'(4 * (h - 1)), 32'(h - 1));
      reg_write(REG_SEG_PITCH + 12'(4 * (h - 1)), 32'd1);
    end
    wait_plane_idle();

    for (int stage = 0; stage < 4; stage++) begin
      // Keep every other stage from passing
      for (int other = 0; other < 4; other++) begin
        if (other != stage) begin
          reg_write(REG_THRESH + 12'(4 * other), 32'h0000_7FFF);
        end
      end

      // Aim one slice near a multiple of 4096, mostly below MEAN
      for (int target = 0; target < SLICES; target++) begin
        longint stage_sum = 0;
        longint product;
        longint difference;
        int score;
        int offset;
        int scale;
        bit found = 0;
        for (int h = 1; h <= (2 << stage); h++) begin
          stage_sum += edge_power(h, target);
        end

        // Choose the low clamp, the top rail or a negative score, and a scale that reaches it
        for (int attempt = 0; attempt < 64 && !found; attempt++) begin
          case (target % 4)
            0: score = -32768;
            1: score = 32766;
            default: score = -int'($urandom_range(32767));
          endcase
          offset = target % 4 == 3 ? int'($urandom_range(3)) : -1 - int'($urandom_range(3));
          product = 64'sd4096 * longint'(offset < 0 ? score + 1 : score) + offset;
          found = scale_for_product(product, stage_sum, scale, difference);
        end
        if (!found) begin
          fail($sformatf("no scale reaches score %0d at stage %0d", score, stage));
          continue;
        end

        // Pass down to the lowest score above the clamp
        program_stage(stage, int'(stage_sum - difference), scale, -32768);
        start_pass(8'hFF);
        wait_passes();
      end
      note($sformatf("score edges of stage %0d checked", stage));
    end
  endtask

  // Equal scores inside a slice, across slices and across stages
  task automatic run_ties();
    watchdog_cycles = 30000;
    bring_up();
    program_geometry(0, 16, 8);

    // Constant tiles that differ only in tag and b0
    set_noise(1000, 0);
    load_tile(0, 0, 5);
    load_tile(1, 16, 5);
    load_tile(2, 0, 3);
    load_tile(3, 32, 4);
    clear_perf();

    // Every stage scores 100, so the largest stage is taken
    for (int stage = 0; stage < 4; stage++) begin
      program_stage(stage, (2 << stage) * 1000 - 100, 4096, 0);
    end
    start_pass(8'h0F);
    start_pass(8'h01);
    start_pass(8'h03);
    wait_passes();

    // S2 and S4 tie above S8 and S16
    program_stage(0, 2000 - 300, 4096, 0);
    program_stage(1, 4000 - 300, 4096, 0);
    start_pass(8'h0F);
    start_pass(8'h0A);
    wait_passes();

    // S2 above every other stage
    program_stage(0, 2000 - 400, 4096, 0);
    start_pass(8'h0F);
    wait_passes();

    // A score equal to its threshold fails
    program_stage(0, 2000 - 400, 4096, 400);
    program_stage(1, 4000 - 300, 4096, 300);
    program_stage(2, 8000 - 100, 4096, 100);
    program_stage(3, 16000 - 100, 4096, 99);
    start_pass(8'h05);
    wait_passes();
    program_stage(3, 16000 - 100, 4096, 100);
    start_pass(8'h0F);
    if (last_pass.count != 0) begin
      fail("pass with every score at its threshold predicts records");
    end
    wait_passes();
    note("constant tiles checked");

    // Powers of 0 to 3 give ties everywhere
    set_noise(0, 4);
    load_tile(4, 48, 9);
    load_tile(5, 64, 9);
    load_tile(6, 48, 2);
    load_tile(7, 80, 200);
    program_stage(0, 0, 4096, 2);
    program_stage(1, 3, 4096, 2);
    program_stage(2, 9, 4096, 2);
    program_stage(3, 21, 4096, 2);
    start_pass(8'hF0);
    start_pass(8'h30);
    start_pass(8'h10);
    wait_passes();
    program_stage(0, 1, 6000, 1);
    program_stage(1, 4, 5000, 1);
    program_stage(2, 11, 7000, 1);
    program_stage(3, 26, 9000, 1);
    start_pass(8'hF0);
    start_pass(8'hC0);
    wait_passes();
    check_perf("ties");
    check_pass_count("ties end");
  endtask

  // A bright and a weaker source in one slice
  task automatic run_sources();
    watchdog_cycles = 30000;
    bring_up();
    set_noise(0, 16384);
    add_source(336, 0, 30000);
    add_source(352, -8, 9000);
    add_source(970, 6, 12000);
    program_geometry(8, 32, 10);
    program_noise_stages(8192, 4730, 4000, 25);

    // Weight S8 down, so that candidates sharing three harmonics with the bright source stay below the weak one
    program_stage(2, 8 * 8192, 765, 6250);
    load_tile(2, 328, 8'h21);
    load_tile(5, 16 * 40 + 8, 8'h51);
    load_tile(6, 16 * 60 + 8, 8'h61);
    clear_perf();

    start_pass(8'h04);
    if (!pass_lists(last_pass, 336, 0) || !pass_lists(last_pass, 352, -8)) begin
      fail("the list should hold both sources");
    end
    start_pass(8'h64);
    u_monitor.ready_percent = 70;
    start_pass(8'h24);
    wait_passes();
    u_monitor.ready_percent = 100;
    check_perf("sources");
    check_pass_count("sources end");
  endtask

  // Consecutive tiles of one slice with different b0
  task automatic run_b0();
    int first_bins [4] = '{16 * 5 + 7, 16 * 40 + 7, 16 * 262142 + 7, 16 * 1000 + 7};
    watchdog_cycles = 40000;
    bring_up();
    set_noise(0, 65536);
    foreach (first_bins[i]) begin
      add_source(first_bins[i] + 3 + 5 * i, 2 - i, 14000);
    end
    program_geometry(7, 24, 5);
    program_noise_stages(32768, 18919, 6000, 5);
    clear_perf();
    foreach (first_bins[i]) begin
      load_tile(3, first_bins[i], 8'h30 + 8'(i));
      start_pass(8'h08);
      wait_passes();
    end
    note("b0 mod 16 = 7 checked");

    // Another search with b0 mod 16 = 0
    program_geometry(0, 20, 3);
    load_tile(3, 16 * 9, 8'h38);
    load_tile(6, 16 * 77, 8'h68);
    start_pass(8'h48);
    load_tile(3, 16 * 4000, 8'h39);
    wait_passes();
    start_pass(8'h48);
    wait_passes();

    // And b0 mod 16 = 15
    program_geometry(15, 17, 2);
    load_tile(3, 16 * 3 + 15, 8'h3A);
    load_tile(3, 16 * 123 + 15, 8'h3B);
    start_pass(8'h08);
    wait_passes();
    check_perf("b0");
    check_pass_count("b0 end");
  endtask

  // Each reset alone in mid-traffic, then an access right after it
  task automatic run_resets();
    logic [31:0] data;
    logic [3:0] captured;
    logic [127:0] data_out;
    logic [31:0] status;
    int result;
    int records_before;
    int waited;
    watchdog_cycles = 60000;
    bring_up();
    set_noise(0, 65536);
    program_geometry(8, 16, 10);
    program_noise_stages(32768, 18919, 6000, 0);
    load_tile(0, 16 * 3 + 8, 8'h01);
    load_tile(1, 16 * 9 + 8, 8'h02);

    // rst_n while a list drains
    u_monitor.ready_percent = 25;
    records_before = records_seen;
    start_pass(8'h03);
    waited = 0;
    while (records_seen < records_before + 3 && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    #(period_ns / 4.0);
    rst_n = 1'b0;
    core_reset();
    u_plane.reset_state();
    note("rst_n asserted while the list drains");

    // Core registers refuse accesses in reset, and a header waits
    reg_write(REG_GEOMETRY, 32'h0000_0A05, RESP_SLVERR);
    reg_read(REG_STATUS, data, RESP_SLVERR);
    reg_write(REG_PASS_START, 32'h0000_0101, RESP_SLVERR);
    queue_tile(4, 16 * 20 + 8, 8'h04);
    wait_cycles(20);
    u_monitor.ready_percent = 100;

    // Release, with a write offered in the first cycle
    @(posedge clk);
    step_off_edge();
    rst_n = 1'b1;
    reg_write(REG_GEOMETRY, 32'h0000_0A10);
    wait_plane_idle();
    check_status(8'h10, 8'h00, 0, "after rst_n");
    check_pass_count("after rst_n");
    check_search_registers("after rst_n");
    reg_expect(REG_PERF_CANDS, 32'd0, "PERF_CANDS after rst_n");

    // Bank contents survive rst_n: a header alone makes slice 1 ready again
    program_geometry(8, 16, 10);
    program_noise_stages(32768, 18919, 6000, 0);
    u_plane.push_header(1, 16 * 9 + 8, 8'h12, 1'b1);
    load_tile(5, 16 * 30 + 8, 8'h05);
    clear_perf();
    start_pass(8'h12);
    wait_passes();
    note("rst_n checked");

    // axil_rst_n during an access while a pass runs
    start_pass(8'h12);
    fork
      begin
        u_axil.write(12'h014, 32'hDEAD_BEEF, result);
      end
      begin
        do begin
          @(posedge axil_clk);
        end while (!(s_axil_awvalid && s_axil_awready));
        #(period_ns / 4.0);
        axil_rst_n = 1'b0;
      end
    join
    if (result != RESP_DROPPED) begin
      fail($sformatf("write in progress at axil_rst_n ended with %0d", result));
    end
    repeat (6) begin
      @(posedge axil_clk);
    end
    step_off_edge();
    axil_rst_n = 1'b1;
    start_pass(8'h20);
    wait_passes();
    check_search_registers("after axil_rst_n");
    check_status(8'h32, 8'h00, 0, "after axil_rst_n");
    check_pass_count("after axil_rst_n");

    // A read in the first cycle after axil_rst_n
    @(posedge axil_clk);
    #(period_ns / 4.0);
    axil_rst_n = 1'b0;
    repeat (3) begin
      @(posedge axil_clk);
    end
    step_off_edge();
    axil_rst_n = 1'b1;
    reg_expect(REG_ID, ID_VALUE, "ID right after axil_rst_n");
    check_perf("rst_n and axil_rst_n");
    note("axil_rst_n checked");

    // trst_n while BIST runs
    u_jtag.ir_scan(IR_BIST_CTRL, captured);
    u_jtag.dr_scan(1, 128'h1, data_out);
    waited = 0;
    do begin
      reg_read(REG_STATUS, status);
      waited++;
    end while (!status[24] && waited < 100);
    if (!status[24]) begin
      fail("BIST did not start");
    end
    for (int s = 0; s < SLICES; s++) begin
      slice_ready[s] = 0;
      forget_banks(s);
    end
    wait_cycles(600);
    u_jtag.reset_pulse();
    u_jtag.check_idcode("first access after trst_n during BIST");
    waited = 0;
    do begin
      reg_read(REG_STATUS, status);
      waited++;
    end while (status[24] && waited < 100);
    if (status[24]) begin
      fail("BIST still running after trst_n");
    end

    // Functional traffic after the aborted march
    queue_random_tile(2, 16 * 13 + 8, 8'h2B, plane_seed + 5, TILE_POWERS);
    wait_plane_idle();
    clear_perf();
    start_pass(8'h06);
    wait_passes();
    check_perf("after trst_n");
    check_status(8'h04, 8'h00, 0, "after trst_n");
    check_pass_count("after trst_n");
    note("trst_n checked");

    // Load short tiles and read power 0 alone
    for (int s = 0; s < SLICES; s++) begin
      queue_random_tile(s, 16 * (40 + s), 8'hC0 + 8'(s), plane_seed + 11 * s, 16);
    end
    for (int index = 16; index < 60; index++) begin
      reg_write(12'(4 * index), 32'd0);
    end
    wait_plane_idle();

    // Pulse rst_n mid-gather at two phases. A pulse between two edges holds the core in reset for the
    // fewest cycles, and counts that were in flight when it came must still be lost.
    for (int phase = 0; phase < 2; phase++) begin
      reg_write(REG_GEOMETRY, 32'h0000_3F01);
      start_pass(8'hFF);
      wait_cycles(100 + phase);
      pulse_core_reset();
      wait_cycles(10);
      reg_expect(REG_PERF_CANDS, 32'd0, "PERF_CANDS after rst_n in a pass");
      reg_expect(REG_PERF_GATHER, 32'd0, "PERF_GATHER after rst_n in a pass");
      reg_expect(REG_PERF_ACCESS, 32'd0, "PERF_ACCESS after rst_n in a pass");
      check_status(8'h00, 8'h00, 0, "after rst_n in a pass");
      check_pass_count("after rst_n in a pass");

      // Make the slices ready again on their old bank contents
      for (int s = 0; s < SLICES; s++) begin
        u_plane.push_header(s, 16 * (40 + s), 8'hC8 + 8'(s), 1'b1);
      end
      wait_plane_idle();
    end
    note("rst_n inside a pass checked");

    // Search on the register values that rst_n left
    // GEOMETRY was the last write before the pulse, but rst_n returns it to 0, so every member must
    // return an empty list without counting a candidate or reading a bank.
    clear_perf();
    start_pass(8'hFF);
    wait_passes();
    check_perf("search before any write after rst_n");
    check_status(8'hFF, 8'h00, 0, "search before any write after rst_n");
    note("search on reset values checked");

    // Search again after the pulses
    reg_write(REG_GEOMETRY, 32'h0000_3F01);
    for (int stage = 0; stage < 4; stage++) begin
      program_stage(stage, 0, 4096, 100 * stage);
    end
    clear_perf();
    start_pass(8'hFF);
    wait_passes();
    check_perf("after rst_n in a pass");
    check_status(8'hFF, 8'h00, 0, "resets end");
    check_pass_count("resets end");

    run_bist_resets();
  endtask

  // Poll STATUS until BIST running reads as wanted
  task automatic wait_bist_running(bit running, string when);
    logic [31:0] status;
    int waited = 0;
    do begin
      reg_read(REG_STATUS, status);
      waited++;
    end while (status[24] !== running && waited < 100);
    if (status[24] !== running) begin
      fail($sformatf("%0s: STATUS %h, BIST running should be %0d", when, status, running));
    end
  endtask

  // Mark every slice empty with unknown banks, as a march start leaves them
  task automatic bist_started();
    bist_running = 1;
    for (int s = 0; s < SLICES; s++) begin
      slice_ready[s] = 0;
      forget_banks(s);
    end
  endtask

  // Load one random tile and search it, with the counters checked
  task automatic search_after_bist(int slice, int tag, string when);
    queue_random_tile(slice, 16 * (90 + slice) + 8, tag, plane_seed + 3 * tag, TILE_POWERS);
    wait_plane_idle();
    reg_write(REG_GEOMETRY, 32'h0000_0A10);
    for (int h = 1; h <= 16; h++) begin
      reg_write(REG_SEG_BASE + 12'(4 * (h - 1)), 32'(400 * (h - 1)));
      reg_write(REG_SEG_PITCH + 12'(4 * (h - 1)), 32'(h + 15));
    end
    program_noise_stages(32768, 18919, 6000, 15);
    clear_perf();
    start_pass(8'(1 << slice));
    wait_passes();
    check_perf(when);
    check_pass_count(when);
  endtask

  // rst_n and Test-Logic-Reset end a march
  task automatic run_bist_resets();
    logic [3:0] captured;
    logic [127:0] data_out;
    logic [31:0] status;

    // rst_n in mid-march, with run still set in the TAP
    u_jtag.ir_scan(IR_BIST_CTRL, captured);
    u_jtag.dr_scan(1, 128'h1, data_out);
    wait_bist_running(1, "march before rst_n");
    bist_started();
    wait_cycles(500);
    pulse_core_reset();
    bist_running = 0;
    wait_cycles(10);
    check_status(8'h00, 8'h00, 0, "rst_n in a march");
    reg_read(REG_STATUS, status);
    if (status[25] !== 1'b0) begin
      fail($sformatf("STATUS %h: BIST done after rst_n ended the march", status));
    end
    note("rst_n ended the march");

    // The banks serve a search while run stays set
    search_after_bist(1, 8'hD1, "after rst_n in a march");
    wait_bist_running(0, "run still set after rst_n");
    u_jtag.dr_scan(1, 128'h1, data_out);
    if (data_out[0] !== 1'b1) begin
      fail("BIST_CTRL lost run at rst_n");
    end
    wait_cycles(300);
    wait_bist_running(0, "run written 1 again without a 0");

    // Run written 0 then 1 starts a march again
    u_jtag.dr_scan(1, 128'h0, data_out);
    wait_cycles(100);
    u_jtag.dr_scan(1, 128'h1, data_out);
    wait_bist_running(1, "run written 0 then 1 after rst_n");
    bist_started();
    wait_cycles(400);

    // Five TMS ones end it like trst_n and select IDCODE
    bist_running = 0;
    u_jtag.tms_reset();
    wait_bist_running(0, "Test-Logic-Reset in a march");
    u_jtag.dr_scan(32, '0, data_out);
    if (data_out[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE after Test-Logic-Reset by TMS: %h", data_out[31:0]));
    end
    u_jtag.ir_scan(IR_BIST_CTRL, captured);
    u_jtag.dr_scan(1, 128'h0, data_out);
    if (data_out[0] !== 1'b0) begin
      fail("BIST_CTRL keeps run after Test-Logic-Reset by TMS");
    end
    search_after_bist(6, 8'hD6, "after Test-Logic-Reset in a march");
    note("rst_n and Test-Logic-Reset in a march checked");
  endtask

  // Back-pressure, held writes, a full pass queue and refused writes
  task automatic run_stress();
    logic [31:0] status;
    logic [11:0] unused_addresses [10] = '{12'h014, 12'h018, 12'h01C, 12'h024, 12'h03C, 12'h0F0, 12'h0FC, 12'h114,
                                           12'h400, 12'hFFC};
    watchdog_cycles = 60000;
    bring_up();
    u_axil.skew_percent = 50;

    // Register file
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    foreach (unused_addresses[i]) begin
      reg_write(unused_addresses[i], $urandom());
      reg_expect(unused_addresses[i], 32'h0, "unused address");
    end
    for (int index = 8; index < 60; index++) begin
      reg_write(12'(4 * index), $urandom());
    end
    check_search_registers("random values");
    for (int index = 8; index < 60; index++) begin
      reg_write(12'(4 * index), 32'hFFFF_FFFF);
    end
    check_search_registers("all ones");
    note("registers checked");

    // Random passes under back-pressure
    set_noise(500, 30000);
    program_geometry(12, 10, 5);
    program_noise_stages(15500, 8660, 5000, 0);
    for (int s = 0; s < SLICES; s++) begin
      queue_tile(s, 16 * (2 * s + 1) + 12, 8'hA0 + 8'(s));
    end
    wait_plane_idle();
    clear_perf();
    u_monitor.ready_percent = 40;
    for (int i = 0; i < 10; i++) begin
      start_pass(8'($urandom_range(255, 1)));
    end
    wait_passes();
    u_monitor.ready_percent = 100;
    note("random passes checked");

    // PASS_START on a busy slice is held, reads go on
    u_monitor.ready_hold = 1;
    start_pass(8'h01);
    start_pass(8'h02);
    wait_cycles(400);
    reg_read(REG_STATUS, status);
    if (status[7:0] !== 8'hFF || status[9] !== 1'b1 || status[15:10] !== 6'd0 || status[19:16] !== 4'd2) begin
      fail($sformatf("STATUS %h with two passes waiting", status));
    end
    fork
      start_pass(8'h02);
    join_none
    wait_cycles(400);
    if (!u_axil.write_active) begin
      fail("PASS_START on a busy slice was not held");
    end
    reg_read(REG_STATUS, status);
    u_monitor.ready_hold = 0;
    wait_passes();
    while (u_axil.write_active) begin
      @(posedge clk);
    end
    wait_passes();
    note("held PASS_START checked");

    // Eight passes fill the queue
    u_monitor.ready_hold = 1;
    start_pass(8'h04);
    start_pass(8'h08);
    start_pass(8'h10);
    start_pass(8'h20);
    for (int i = 0; i < 4; i++) begin
      start_pass(8'h00);
    end
    wait_cycles(400);
    reg_read(REG_STATUS, status);
    if (status[19:16] !== 4'd8) begin
      fail($sformatf("STATUS %h with eight passes queued", status));
    end

    // Search registers refuse writes while a slice is busy
    reg_write(REG_GEOMETRY, 32'h0000_0101, RESP_SLVERR);
    reg_write(REG_THRESH + 12'hC, 32'h0000_1234, RESP_SLVERR);
    reg_write(REG_SEG_BASE + 12'h3C, 32'h0000_0777, RESP_SLVERR);
    reg_write(REG_MEAN, 32'h0000_0001, RESP_SLVERR);
    check_search_registers("writes refused while busy");
    fork
      start_pass(8'h40);
    join_none
    wait_cycles(400);
    if (!u_axil.write_active) begin
      fail("PASS_START with eight passes queued was not held");
    end
    u_monitor.ready_hold = 0;
    while (u_axil.write_active) begin
      @(posedge clk);
    end
    wait_passes();
    note("pass queue checked");

    check_perf("stress");
    check_status(8'hFF, 8'h00, 0, "stress end");
    check_pass_count("stress end");

    // Share this run with the queue test, since sign-off takes at most twelve bench runs
    run_queue();
  endtask

  // Write a PASS_START that must wait for the trailer on the port
  task automatic hold_ninth_pass(int hold_cycles, logic [31:0] status, string when, output int trailer_index);
    fork
      start_pass(8'h00);
    join_none
    wait_cycles(hold_cycles);
    if (u_axil.write_active) begin
      note($sformatf("%0s: ninth PASS_START held for %0d cycles", when, hold_cycles));
    end else begin
      fail($sformatf("%0s: ninth PASS_START answered with eight passes queued", when));
    end
    reg_expect(REG_STATUS, status, {when, ": STATUS while the ninth PASS_START is held"});
    trailer_index = u_monitor.trailer_cycles.size();
  endtask

  // Check that the held write was answered after the trailer that freed the queue
  task automatic check_ninth_pass(int trailer_index, string when);
    while (writes_done < writes_issued) begin
      @(posedge clk);
    end
    wait_passes();
    if (u_monitor.trailer_cycles.size() <= trailer_index) begin
      fail($sformatf("%0s: the trailer ahead of the ninth pass was never sent", when));
    end else if (u_axil.write_response_cycle <= u_monitor.trailer_cycles[trailer_index]) begin
      fail($sformatf("%0s: ninth PASS_START answered in cycle %0d, its queue slot freed in cycle %0d", when,
                     u_axil.write_response_cycle, u_monitor.trailer_cycles[trailer_index]));
    end
  endtask

  // A pass stays queued until its trailer has left the output
  task automatic run_queue();
    int trailer_index;
    int trailers_before;
    watchdog_cycles = cycle + 20000;

    // Eight empty passes behind a stopped output
    u_monitor.ready_hold = 1;
    bring_up();
    next_pass_tag = 0;
    for (int i = 0; i < 8; i++) begin
      start_pass(8'h00);
    end
    note("eight empty passes written");
    wait_cycles(20);
    reg_expect(REG_STATUS, 32'h0008_0000, "STATUS with eight empty passes queued");

    // Release the output with a ninth pass held
    hold_ninth_pass(500, 32'h0008_0000, "empty passes", trailer_index);
    u_monitor.ready_hold = 0;
    check_ninth_pass(trailer_index, "empty passes");
    check_status(8'h00, 8'h00, 0, "empty passes sent");
    check_pass_count("empty passes sent");
    note("empty passes checked");

    // One resident tile a slice, thresholds that fill every list
    set_noise(0, 65536);
    program_geometry(8, 16, 3);
    program_noise_stages(32768, 18919, 6000, 0);
    for (int s = 0; s < SLICES; s++) begin
      queue_tile(s, 16 * (20 + s) + 8, 8'h50 + 8'(s));
    end
    wait_plane_idle();
    clear_perf();

    // Take records and stop at the first trailer
    u_monitor.trailer_hold = 1;
    trailers_before = trailers_seen;
    for (int s = 0; s < SLICES; s++) begin
      start_pass(8'(1 << s));
      if (last_pass.count != 16) begin
        fail($sformatf("pass on slice %0d predicts %0d records, not a full list", s, last_pass.count));
      end
    end
    note("eight full passes written");
    wait_cycles(400);
    if (m_axis_cand_tvalid !== 1'b1 || m_axis_cand_tlast !== 1'b1 || trailers_seen != trailers_before) begin
      fail("the first trailer of the full passes is not waiting on m_axis_cand");
    end
    reg_expect(REG_STATUS, 32'h0008_FEFF, "STATUS with a trailer waiting and seven passes behind it");

    // Release the trailers with a ninth pass held
    hold_ninth_pass(400, 32'h0008_FEFF, "full passes", trailer_index);
    u_monitor.trailer_hold = 0;
    check_ninth_pass(trailer_index, "full passes");
    check_perf("queue");
    check_status(8'hFF, 8'h00, 0, "queue end");
    check_pass_count("queue end");
  endtask

  // Plane input protocol
  task automatic run_input();
    logic [31:0] status;
    longint accepted;
    longint discarded;
    int beats;
    watchdog_cycles = 40000;
    bring_up();
    set_noise(0, 65536);
    program_geometry(2, 9, 4);
    program_noise_stages(32768, 18919, 6000, 0);

    // Idle cycles and stray tdest on data beats
    u_plane.gap_percent = 30;
    u_plane.scramble_dest = 1;
    for (int s = 0; s < 4; s++) begin
      queue_tile(s, 16 * (5 + s) + 2, 8'h10 + 8'(s));
    end
    wait_plane_idle();
    clear_perf();

    // Beats outside a packet are discarded
    discarded = u_plane.beats_discarded;
    for (int j = 0; j < 5; j++) begin
      u_plane.push_raw({8{$urandom()}}, j == 2, 1'b0, j);
    end
    wait_plane_idle();
    if (u_plane.beats_discarded != discarded + 5) begin
      fail("stray beats were not taken");
    end
    start_pass(8'h0F);
    wait_passes();

    // A header ends an open packet and leaves its slice empty
    prepare_tile(16 * 30 + 2);
    u_plane.push_header(4, 16 * 30 + 2, 8'h14, 1'b0);
    for (int j = 0; j < 3; j++) begin
      u_plane.push_data(j, 1'b0);
    end
    queue_tile(5, 16 * 31 + 2, 8'h15);
    wait_plane_idle();
    check_status(8'h2F, 8'h00, 0, "packet ended by a header");
    start_pass(8'h30);
    wait_passes();
    if (last_pass.members != 8'h20) begin
      fail("slice 4 should be empty");
    end

    // Beats past 512 are discarded
    queue_random_tile(6, 16 * 40 + 2, 8'h16, plane_seed + 99, TILE_POWERS);
    void'(u_plane.beat_queue.pop_back());
    u_plane.push_raw({8{$urandom()}}, 1'b0, 1'b0, 6);
    for (int j = 0; j < 8; j++) begin
      u_plane.push_raw({8{$urandom()}}, j == 7, 1'b0, 6);
    end
    wait_plane_idle();
    start_pass(8'h40);
    wait_passes();

    // A header with tlast keeps the old bank contents
    u_plane.push_header(2, 16 * 50 + 2, 8'h92, 1'b1);
    wait_plane_idle();
    start_pass(8'h04);
    wait_passes();

    // A header waits while its slice is busy
    u_plane.gap_percent = 0;
    u_monitor.ready_hold = 1;
    start_pass(8'h01);
    start_pass(8'h08);
    wait_cycles(300);
    accepted = u_plane.beats_accepted;
    reg_read(REG_STATUS, status);
    if (status[11] !== 1'b1) begin
      fail($sformatf("STATUS %h: slice 3 should be busy behind a stalled pass", status));
    end
    queue_tile(3, 16 * 60 + 2, 8'h93);
    queue_tile(7, 16 * 61 + 2, 8'h17);
    wait_cycles(300);
    if (u_plane.beats_accepted - accepted > 2) begin
      fail($sformatf("header for busy slice 3 was taken, %0d beats accepted", u_plane.beats_accepted - accepted));
    end
    reg_read(REG_STATUS, status);
    if (status[3] !== 1'b1 || status[11] !== 1'b1) begin
      fail($sformatf("STATUS %h: a waiting header emptied busy slice 3", status));
    end
    u_monitor.ready_hold = 0;
    wait_passes();
    wait_plane_idle();
    start_pass(8'h88);
    wait_passes();
    u_plane.scramble_dest = 0;

    check_perf("input");
    check_status(8'hEF, 8'h00, 0, "input end");
    check_pass_count("input end");
  endtask

  // Cases written by the reference model
  task automatic run_model();
    watchdog_cycles = 60000;
    run_model_case("sources");
    run_model_case("b0");
  endtask

  logic [95:0]  model_commands [512];
  logic [263:0] model_beats [4096];

  task automatic run_model_case(string name);
    int next_beat = 0;
    int trailers_before;
    string prefix = {"tests/cases/model_", name};
    bring_up();
    for (int i = 0; i < 512; i++) begin
      model_commands[i] = 'x;
    end
    $readmemh({prefix, "_cmd.hex"}, model_commands);
    $readmemh({prefix, "_plane.hex"}, model_beats);
    u_monitor.load_expected({prefix, "_out.hex"});
    trailers_before = trailers_seen;
    note($sformatf("case %0s", name));

    for (int i = 0; i < 512; i++) begin
      logic [7:0] op = model_commands[i][95:88];
      logic [11:0] address = model_commands[i][75:64];
      logic [31:0] a = model_commands[i][63:32];
      logic [31:0] b = model_commands[i][31:0];
      if ($isunknown(model_commands[i])) begin
        fail($sformatf("case %0s: command %0d missing", name, i));
        break;
      end
      if (op == 8'h00) begin
        break;
      end
      case (op)
        8'h01: begin
          if (address == REG_PASS_START) begin
            next_pass_tag = int'(b[15:8]);
            start_pass(b[7:0]);
          end else begin
            reg_write(address, b);
          end
        end
        8'h02: begin
          logic [31:0] data;
          int polls = 0;
          do begin
            reg_read(address, data);
            polls++;
          end while ((data & a) != b && polls < 10000);
          if ((data & a) != b) begin
            fail($sformatf("case %0s: poll of %h timed out", name, address));
          end
        end
        8'h03: begin
          for (int j = 0; j < int'(b); j++) begin
            u_plane.push_raw(model_beats[next_beat][255:0], model_beats[next_beat][256], model_beats[next_beat][257],
                             int'(model_beats[next_beat][260:258]));
            next_beat++;
          end
          wait_plane_idle();
        end
        8'h04: begin
          int waited = 0;
          while (trailers_seen - trailers_before < int'(b) && waited < 100000) begin
            @(posedge clk);
            waited++;
          end
          if (trailers_seen - trailers_before < int'(b)) begin
            fail($sformatf("case %0s: only %0d trailers", name, trailers_seen - trailers_before));
          end
        end
        default: begin
          fail($sformatf("case %0s: unknown command %h", name, op));
        end
      endcase
    end
    wait_passes();
    u_monitor.check_expected_end(name);
    check_pass_count({"model case ", name});
  endtask
