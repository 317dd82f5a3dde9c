// Host tasks of the testbench

  int          lanes = 8;
  int          next_pass_tag = 1;
  pass_t       last_pass;
  longint      perf_clear_start = 0;
  longint      perf_clear_end = 0;

  task automatic wait_cycles(int count);
    repeat (count) begin
      @(posedge clk);
    end
  endtask

  // Move off the clock edge before driving a port
  task automatic step_off_edge();
    #(period_ns / 10.0);
  endtask

  // Requests served by one process each, so that the heavy tasks are expanded once
  localparam int WRITE_REGISTER = 0;
  localparam int WRITE_PASS     = 1;
  localparam int TILE_FROM_PLANE = 0;
  localparam int TILE_RANDOM     = 1;
  localparam int TILE_CUT_ONLY   = 2;

  typedef struct packed {
    int          kind;
    int          expected;
    logic [11:0] address;
    logic [31:0] data;
  } write_request_t;

  typedef struct packed {
    int          kind;
    int          slice;
    int          b0;
    int          tag;
    int unsigned seed;
    int          length;
  } tile_request_t;

  write_request_t write_requests [$];
  int             write_results [int];
  int             writes_issued = 0;
  int             writes_done = 0;
  event           write_requested;
  event           write_served;

  logic [11:0]    read_requests [$];
  logic [31:0]    read_data [int];
  int             read_results [int];
  int             reads_issued = 0;
  int             reads_done = 0;
  event           read_requested;
  event           read_served;

  tile_request_t  tile_requests [$];
  int             tiles_issued = 0;
  int             tiles_done = 0;
  event           tile_requested;
  event           tile_served;

  // Write port, with the pass prediction taken just before each PASS_START
  initial begin : write_agent
    write_request_t request;
    int result;
    forever begin
      while (write_requests.size() == 0) begin
        @(write_requested);
      end
      request = write_requests.pop_front();
      if (request.kind == WRITE_PASS && request.expected == RESP_OKAY) begin
        last_pass = predict_pass(request.data[7:0], request.data[15:8], lanes);
        expected_passes.push_back(last_pass);
        pass_issue_cycles.push_back(cycle);
      end
      u_axil.write(request.address, request.data, result);
      if (result == RESP_OKAY && is_search_address(request.address)) begin
        search_regs[request.address[7:2]] = request.data & search_mask(int'(request.address[7:2]));
      end
      write_results[writes_done] = result;
      writes_done++;
      ->write_served;
    end
  end

  // Read port
  initial begin : read_agent
    logic [11:0] address;
    logic [31:0] data;
    int result;
    forever begin
      while (read_requests.size() == 0) begin
        @(read_requested);
      end
      address = read_requests.pop_front();
      u_axil.read(address, data, result);
      read_data[reads_done] = data;
      read_results[reads_done] = result;
      reads_done++;
      ->read_served;
    end
  end

  // Tile builder
  initial begin : tile_agent
    tile_request_t request;
    forever begin
      while (tile_requests.size() == 0) begin
        @(tile_requested);
      end
      request = tile_requests.pop_front();
      if (request.kind == TILE_RANDOM) begin
        random_tile(request.seed, request.length);
      end else begin
        cut_tile(request.b0);
      end
      if (request.kind != TILE_CUT_ONLY) begin
        u_plane.push_tile(request.slice, request.b0, request.tag);
      end
      tiles_done++;
      ->tile_served;
    end
  end

  task automatic host_write(int kind, logic [11:0] address, logic [31:0] data, int expected, output int result);
    int id = writes_issued;
    writes_issued++;
    write_requests.push_back('{kind: kind, expected: expected, address: address, data: data});
    ->write_requested;
    while (writes_done <= id) begin
      @(write_served);
    end
    result = write_results[id];
    write_results.delete(id);
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data, int expected = RESP_OKAY);
    int result;
    host_write(WRITE_REGISTER, address, data, expected, result);
    if (result != expected) begin
      fail($sformatf("write %h = %h: response %0d, expected %0d", address, data, result, expected));
    end
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data, input int expected = RESP_OKAY);
    int id = reads_issued;
    reads_issued++;
    read_requests.push_back(address);
    ->read_requested;
    while (reads_done <= id) begin
      @(read_served);
    end
    data = read_data[id];
    if (read_results[id] != expected) begin
      fail($sformatf("read %h: response %0d, expected %0d", address, read_results[id], expected));
    end
    read_data.delete(id);
    read_results.delete(id);
  endtask

  task automatic request_tile(int kind, int slice, int b0, int tag, int unsigned seed, int length);
    int id = tiles_issued;
    tiles_issued++;
    tile_requests.push_back('{kind: kind, slice: slice, b0: b0, tag: tag, seed: seed, length: length});
    ->tile_requested;
    while (tiles_done <= id) begin
      @(tile_served);
    end
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] value, string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== value) begin
      fail($sformatf("%0s (%h) reads %h, expected %h", what, address, data, value));
    end
  endtask

  // Read back every search register against the copy
  task automatic check_search_registers(string when);
    logic [31:0] data;
    for (int index = 8; index < 60; index++) begin
      reg_read(12'(4 * index), data);
      if (data !== search_regs[index]) begin
        fail($sformatf("%0s: register %h reads %h, expected %h", when, 4 * index, data, search_regs[index]));
      end
    end
  endtask

  // Reset the core and the AXI4-Lite port, release them on clock edges
  task automatic bring_up();
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    wait_cycles(12);
    step_off_edge();
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    core_reset();
    u_plane.reset_state();
    fork
      u_jtag.reset_pulse();
      begin
        wait_cycles(8);
        check_identity();
      end
    join
  endtask

  // Pulse rst_n low between two clock edges
  task automatic pulse_core_reset();
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    #(period_ns * 0.4);
    rst_n = 1'b1;
    core_reset();
    u_plane.reset_state();
  endtask

  task automatic check_identity();
    logic [31:0] caps;
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_read(REG_CAPS, caps);
    lanes = int'(caps[3:0]);
    if (lanes < 4 || lanes > 8 || caps[11:8] != 4'd8 || caps[31:12] != '0 || caps[7:4] != '0) begin
      fail($sformatf("CAPS reads %h", caps));
      lanes = 8;
    end
  endtask

  task automatic program_geometry(int b0, int nb, int nz, int expected = RESP_OKAY);
    make_layout(b0, nb, nz);
    reg_write(REG_GEOMETRY, 32'({6'(nz), 1'b0, 7'(nb)}), expected);
    for (int h = 1; h <= 16; h++) begin
      reg_write(REG_SEG_BASE + 12'(4 * (h - 1)), 32'(layout_base[h]), expected);
      reg_write(REG_SEG_PITCH + 12'(4 * (h - 1)), 32'(layout_pitch[h]), expected);
    end
  endtask

  task automatic program_stage(int stage, int mean, int scale, int thresh);
    reg_write(REG_MEAN + 12'(4 * stage), 32'(mean));
    reg_write(REG_SCALE + 12'(4 * stage), 32'(scale));
    reg_write(REG_THRESH + 12'(4 * stage), 32'(thresh) & 32'hFFFF);
  endtask

  // Stage settings for uniform noise of the given mean and spread, scores of about sigma_score per sigma
  task automatic program_noise_stages(int power_mean, int power_sigma, int sigma_score, int thresh_sigmas_x10);
    for (int stage = 0; stage < 4; stage++) begin
      int harmonics = 2 << stage;
      real sigma = real'(power_sigma) * $sqrt(real'(harmonics));
      int scale = int'(real'(sigma_score) * 4096.0 / sigma);
      program_stage(stage, harmonics * power_mean, scale, sigma_score * thresh_sigmas_x10 / 10);
    end
  endtask

  task automatic wait_plane_idle(int limit = 100000);
    int waited = 0;
    while (!u_plane.idle()) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail("plane input did not drain");
        return;
      end
    end
    @(posedge clk);
  endtask

  // Cut a tile from the plane with the current layout and queue it
  task automatic queue_tile(int slice, int b0, int tag);
    request_tile(TILE_FROM_PLANE, slice, b0, tag, 0, 0);
  endtask

  task automatic queue_random_tile(int slice, int b0, int tag, int unsigned seed, int length);
    request_tile(TILE_RANDOM, slice, b0, tag, seed, length);
  endtask

  // Fill the tile buffer only, for packets built by hand
  task automatic prepare_tile(int b0);
    request_tile(TILE_CUT_ONLY, 0, b0, 0, 0, 0);
  endtask

  task automatic load_tile(int slice, int b0, int tag);
    queue_tile(slice, b0, tag);
    wait_plane_idle();
  endtask

  // Start a pass, predicted before the write from the slices ready then
  task automatic start_pass(logic [7:0] mask, int expected = RESP_OKAY);
    int result;
    logic [7:0] tag = 8'(next_pass_tag);
    next_pass_tag++;
    host_write(WRITE_PASS, REG_PASS_START, {16'd0, tag, mask}, expected, result);
    if (result != expected) begin
      fail($sformatf("PASS_START %h: response %0d, expected %0d", {tag, mask}, result, expected));
    end
  endtask

  task automatic wait_passes(int limit = 100000);
    int waited = 0;
    while (expected_passes.size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d passes did not end", expected_passes.size()));
        expected_passes.delete();
        return;
      end
    end
    wait_cycles(4);
  endtask

  // Check STATUS without BIST done, which may stay set after the march
  task automatic check_status(logic [7:0] ready, logic [7:0] busy, int queued, string when);
    logic [31:0] data;
    logic [31:0] expected;
    expected = {6'd0, 1'b0, 1'b0, 4'd0, 4'(queued), busy, ready};
    reg_read(REG_STATUS, data);
    data[25] = 1'b0;
    if (data !== expected) begin
      fail($sformatf("%0s: STATUS %h, expected %h", when, data, expected));
    end
  endtask

  task automatic check_pass_count(string when);
    reg_expect(REG_PASS_COUNT, 32'(trailers_seen & 16'hFFFF), {when, ": PASS_COUNT"});
  endtask

  // Wait before the clear, because tile writes reach the banks some cycles after the last beat is taken
  task automatic clear_perf();
    wait_cycles(64);
    perf_clear_start = cycle;
    reg_write(REG_PERF_CLEAR, $urandom());
    perf_clear_end = cycle;
    clear_expected_perf();
  endtask

  // Check the counters against the work done since the clear, with the core idle
  task automatic check_perf(string when);
    logic [31:0] gather;
    logic [31:0] candidates;
    logic [31:0] access;
    logic [31:0] cycles;
    longint read_start;
    longint writes = expected_writes;
    reg_read(REG_PERF_CANDS, candidates);
    reg_read(REG_PERF_GATHER, gather);
    reg_read(REG_PERF_ACCESS, access);
    read_start = cycle;
    reg_read(REG_PERF_CYCLES, cycles);
    if (longint'(candidates) != expected_candidates) begin
      fail($sformatf("%0s: PERF_CANDS %0d, expected %0d", when, candidates, expected_candidates));
    end
    if (longint'(gather) < expected_gather_min || longint'(gather) > expected_gather_max) begin
      fail($sformatf("%0s: PERF_GATHER %0d, expected %0d to %0d", when, gather, expected_gather_min,
                     expected_gather_max));
    end
    if (longint'(access) != writes + expected_reads) begin
      fail($sformatf("%0s: PERF_ACCESS %0d, expected %0d (%0d writes, %0d reads)", when, access,
                     writes + expected_reads, writes, expected_reads));
    end
    if (longint'(cycles) < read_start - perf_clear_end - 2 || longint'(cycles) > cycle - perf_clear_start + 2) begin
      fail($sformatf("%0s: PERF_CYCLES %0d, expected %0d to %0d", when, cycles, read_start - perf_clear_end,
                     cycle - perf_clear_start));
    end
    note($sformatf("%0s: %0d candidates, %0d gather cycles, %0d bank accesses", when, candidates, gather, access));
  endtask

  task automatic finish_run();
    wait_cycles(20);
    if (expected_passes.size() != 0) begin
      fail($sformatf("%0d passes never ended", expected_passes.size()));
    end
    if (unknown_reads != 0) begin
      fail($sformatf("scoreboard read %0d powers that were never loaded", unknown_reads));
    end
    $display("[%0s] %0d passes, %0d records checked, %0d errors", test_name, trailers_seen, records_seen, error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask
