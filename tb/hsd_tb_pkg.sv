// Testbench scoreboard
package hsd_tb_pkg;

  localparam int SLICES = 8;
  localparam int TILE_POWERS = 8192;
  localparam int TILE_WORDS = 2048;
  localparam int TILE_BEATS = 512;
  localparam int LIST_DEPTH = 16;

  // Register addresses
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_STATUS      = 12'h004;
  localparam logic [11:0] REG_PASS_START  = 12'h008;
  localparam logic [11:0] REG_PASS_COUNT  = 12'h00C;
  localparam logic [11:0] REG_CAPS        = 12'h010;
  localparam logic [11:0] REG_GEOMETRY    = 12'h020;
  localparam logic [11:0] REG_SEG_BASE    = 12'h040;
  localparam logic [11:0] REG_SEG_PITCH   = 12'h080;
  localparam logic [11:0] REG_MEAN        = 12'h0C0;
  localparam logic [11:0] REG_SCALE       = 12'h0D0;
  localparam logic [11:0] REG_THRESH      = 12'h0E0;
  localparam logic [11:0] REG_PERF_CYCLES = 12'h100;
  localparam logic [11:0] REG_PERF_GATHER = 12'h104;
  localparam logic [11:0] REG_PERF_CANDS  = 12'h108;
  localparam logic [11:0] REG_PERF_ACCESS = 12'h10C;
  localparam logic [11:0] REG_PERF_CLEAR  = 12'h110;

  localparam logic [31:0] ID_VALUE     = 32'h4853_0100;
  localparam logic [31:0] IDCODE_VALUE = 32'h1485_3001;

  localparam logic [3:0] IR_IDCODE      = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL   = 4'b0100;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0101;
  localparam logic [3:0] IR_BYPASS      = 4'b1111;

  localparam int RESP_OKAY    = 0;
  localparam int RESP_SLVERR  = 2;
  localparam int RESP_DROPPED = -1;
  localparam int RESP_TIMEOUT = -2;

  // March C- makes ten accesses to each of the 256 words of every bank
  localparam longint BIST_ACCESSES = 64 * 10 * 256;

  typedef struct packed {
    logic [255:0] data;
    logic         last;
    logic         user;
    logic [2:0]   dest;
  } beat_t;

  typedef struct packed {
    logic              aborted;
    logic [7:0]        tag;
    logic [7:0]        members;
    logic [4:0]        count;
    logic [15:0][55:0] entries;
  } pass_t;

  // Run state
  string  test_name = "bench";
  int     error_count = 0;
  longint cycle = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40) begin
      $display("ERROR: [%0s] cycle %0d: %0s", test_name, cycle, message);
    end
  endfunction

  function automatic void note(string message);
    $display("[%0s] cycle %0d: %0s", test_name, cycle, message);
  endfunction

  // Search register copy, indexed by byte address [7:2]
  logic [31:0] search_regs [64];

  function automatic bit is_search_address(logic [11:0] address);
    return address >= 12'h020 && address <= 12'h0EC;
  endfunction

  function automatic logic [31:0] search_mask(int index);
    if (index == 8) begin
      return 32'h0000_3F7F;
    end
    if (index >= 16 && index < 32) begin
      return 32'h0000_1FFF;
    end
    if (index >= 32 && index < 48) begin
      return 32'h0000_00FF;
    end
    if (index >= 48 && index < 52) begin
      return 32'h000F_FFFF;
    end
    if (index >= 52 && index < 60) begin
      return 32'h0000_FFFF;
    end
    return 32'h0;
  endfunction

  function automatic int geometry_nb();
    return int'(search_regs[8][6:0]);
  endfunction

  function automatic int geometry_nz();
    return int'(search_regs[8][13:8]);
  endfunction

  function automatic int seg_base(int h);
    return int'(search_regs[15 + h][12:0]);
  endfunction

  function automatic int seg_pitch(int h);
    return int'(search_regs[31 + h][7:0]);
  endfunction

  function automatic longint stage_mean(int stage);
    return longint'(search_regs[48 + stage][19:0]);
  endfunction

  function automatic longint stage_scale(int stage);
    return longint'(search_regs[52 + stage][15:0]);
  endfunction

  function automatic int stage_thresh(int stage);
    return int'($signed(search_regs[56 + stage][15:0]));
  endfunction

  // Slice contents as loaded through the plane input
  logic [15:0] bank_power [SLICES][TILE_POWERS];
  bit          power_known [SLICES][TILE_POWERS];
  bit          slice_ready [SLICES];
  bit          slice_busy [SLICES];
  logic [21:0] slice_b0 [SLICES];
  logic [7:0]  slice_tag [SLICES];

  function automatic logic [7:0] ready_mask();
    logic [7:0] mask = '0;
    for (int s = 0; s < SLICES; s++) begin
      mask[s] = slice_ready[s];
    end
    return mask;
  endfunction

  function automatic void forget_banks(int slice);
    for (int p = 0; p < TILE_POWERS; p++) begin
      power_known[slice][p] = 0;
    end
  endfunction

  // Expected figures since the last counter clear
  longint expected_candidates = 0;
  longint expected_writes = 0;
  longint expected_reads = 0;
  longint expected_gather_min = 0;
  longint expected_gather_max = 0;
  longint pass_issue_cycles [$];

  // Passes in flight, oldest first
  pass_t  expected_passes [$];
  int     trailers_seen = 0;
  int     records_seen = 0;
  int     unknown_reads = 0;
  int     last_passers = 0;

  function automatic void clear_expected_perf();
    expected_candidates = 0;
    expected_writes = 0;
    expected_reads = 0;
    expected_gather_min = 0;
    expected_gather_max = 0;
  endfunction

  // Start from a known state, whatever the simulator put in memory
  function automatic void clear_scoreboard();
    for (int s = 0; s < SLICES; s++) begin
      forget_banks(s);
      slice_b0[s] = '0;
      slice_tag[s] = '0;
    end
    core_reset();
  endfunction

  // Apply a core reset to the copy
  function automatic void core_reset();
    for (int s = 0; s < SLICES; s++) begin
      slice_ready[s] = 0;
      slice_busy[s] = 0;
    end
    for (int i = 0; i < 64; i++) begin
      search_regs[i] = '0;
    end
    expected_passes.delete();
    pass_issue_cycles.delete();
    trailers_seen = 0;
    clear_expected_perf();
  endfunction

  // Synthetic plane
  int unsigned plane_seed = 1;
  int          noise_floor = 0;
  int          noise_span = 65536;
  int          source_power [longint];

  // Round x/16 to the nearest integer, halves away from zero
  function automatic int round16(int x);
    if (x >= 0) begin
      return (x + 8) / 16;
    end
    return -((8 - x) / 16);
  endfunction

  function automatic int unsigned hash3(int unsigned a, int unsigned b, int unsigned c);
    int unsigned x;
    x = (a * 32'h9E37_79B1) ^ (b * 32'h85EB_CA77) ^ (c * 32'hC2B2_AE3D);
    x = x ^ (x >> 16);
    x = x * 32'h7FEB_352D;
    x = x ^ (x >> 15);
    x = x * 32'h846C_A68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic longint plane_key(int row, int bin);
    return (longint'(row) <<< 32) + longint'(bin);
  endfunction

  // Add a periodic source named by the position of its 16th harmonic
  function automatic void add_source(int b, int z, int amplitude);
    for (int h = 1; h <= 16; h++) begin
      longint key = plane_key(round16(h * z), round16(h * b));
      if (source_power.exists(key)) begin
        source_power[key] += amplitude;
      end else begin
        source_power[key] = amplitude;
      end
    end
  endfunction

  function automatic void set_noise(int floor_value, int span);
    noise_floor = floor_value;
    noise_span = span;
    source_power.delete();
  endfunction

  function automatic int plane_power(int row, int bin);
    int unsigned noise;
    longint power;
    longint key = plane_key(row, bin);
    noise = hash3(plane_seed, row, bin) & 32'hFFFF;
    power = longint'(noise_floor) + ((longint'(noise) * noise_span) >>> 16);
    if (source_power.exists(key)) begin
      power += source_power[key];
    end
    if (power > 65535) begin
      power = 65535;
    end
    return int'(power);
  endfunction

  // Exact segment layout for NB, NZ and b0 mod 16
  int layout_base [1:16];
  int layout_pitch [1:16];
  int layout_half [1:16];
  int layout_powers = 0;

  function automatic void make_layout(int b0, int nb, int nz);
    int base = 0;
    for (int h = 1; h <= 16; h++) begin
      layout_base[h] = base;
      layout_pitch[h] = round16(h * (b0 + nb - 1)) - round16(h * b0) + 1;
      layout_half[h] = round16(h * nz);
      base += layout_pitch[h] * (2 * layout_half[h] + 1);
    end
    layout_powers = base;
    if (base > TILE_POWERS) begin
      fail($sformatf("layout NB=%0d NZ=%0d needs %0d powers", nb, nz, base));
    end
  endfunction

  // Tile under construction
  logic [15:0] tile_buffer [TILE_POWERS];
  int          tile_length = 0;

  // Cut a tile from the plane with the current layout
  function automatic void cut_tile(int b0);
    for (int h = 1; h <= 16; h++) begin
      int origin = round16(h * b0);
      for (int r = -layout_half[h]; r <= layout_half[h]; r++) begin
        for (int c = 0; c < layout_pitch[h]; c++) begin
          tile_buffer[layout_base[h] + (r + layout_half[h]) * layout_pitch[h] + c] = 16'(plane_power(r, origin + c));
        end
      end
    end
    tile_length = layout_powers;

    // Fill the tail of the last beat with noise
    for (int p = tile_length; p % 16 != 0; p++) begin
      tile_buffer[p] = 16'(hash3(plane_seed + 7, p, b0));
    end
  endfunction

  // Fill a whole tile with random powers
  function automatic void random_tile(int unsigned seed, int powers);
    for (int p = 0; p < TILE_POWERS; p++) begin
      tile_buffer[p] = 16'(hash3(seed, p, 32'h5A5A));
    end
    tile_length = powers;
  endfunction

  // Ranked list
  logic [55:0] rank_entries [LIST_DEPTH];
  int          rank_count = 0;

  function automatic bit ranks_before(logic [55:0] a, logic [55:0] b);
    if ($signed(a[55:40]) != $signed(b[55:40])) begin
      return $signed(a[55:40]) > $signed(b[55:40]);
    end
    return a[39:0] < b[39:0];
  endfunction

  function automatic void rank_insert(logic [55:0] entry);
    int position = rank_count;
    while (position > 0 && ranks_before(entry, rank_entries[position - 1])) begin
      position--;
    end
    if (position >= LIST_DEPTH) begin
      return;
    end
    for (int i = LIST_DEPTH - 1; i > position; i--) begin
      rank_entries[i] = rank_entries[i - 1];
    end
    rank_entries[position] = entry;
    if (rank_count < LIST_DEPTH) begin
      rank_count++;
    end
  endfunction

  function automatic int stage_score(longint stage_sum, int stage);
    longint difference = stage_sum - stage_mean(stage);
    longint product = difference * stage_scale(stage);
    longint shifted = product >>> 12;
    if (shifted > 32767) begin
      return 32767;
    end
    if (shifted < -32768) begin
      return -32768;
    end
    return int'(shifted);
  endfunction

  // Words of the last candidate
  int harmonic_word [1:16];

  // Score one candidate and return 1 when it enters the list
  function automatic bit evaluate(int slice, int b, int z, output logic [55:0] entry);
    int nz = geometry_nz();
    int b0 = int'(slice_b0[slice]);
    longint total = 0;
    longint stage_sum [4];
    bit passed = 0;
    int best_stage = 0;
    int best_score = 0;

    // Gather the sixteen harmonics
    for (int h = 1; h <= 16; h++) begin
      int index;
      index = seg_base(h) + (round16(h * z) + round16(h * nz)) * seg_pitch(h) + round16(h * b) - round16(h * b0);
      index = index & (TILE_POWERS - 1);
      if (!power_known[slice][index]) begin
        unknown_reads++;
      end
      harmonic_word[h] = index >> 2;
      total += longint'(bank_power[slice][index]);
      if (h == 2) stage_sum[0] = total;
      if (h == 4) stage_sum[1] = total;
      if (h == 8) stage_sum[2] = total;
      if (h == 16) stage_sum[3] = total;
    end

    // Judge each stage on its own grid, larger stage wins a tie
    for (int stage = 0; stage < 4; stage++) begin
      int grid = 8 >> stage;
      if (b % grid == 0 && z % grid == 0) begin
        int score = stage_score(stage_sum[stage], stage);
        if (score > stage_thresh(stage) && (!passed || score >= best_score)) begin
          passed = 1;
          best_stage = stage;
          best_score = score;
        end
      end
    end
    entry = {16'(best_score), 2'(best_stage), slice_tag[slice], 22'(b), 8'(z)};
    return passed;
  endfunction

  // Search one slice's tile into the ranked list
  function automatic void search_slice(int slice, int lanes);
    int nb = geometry_nb();
    int nz = geometry_nz();
    int b0 = int'(slice_b0[slice]);
    int candidates = nb * (2 * nz + 1);
    int last_word [1:16];
    bit first = 1;
    logic [55:0] entry;

    // Count a read per word change, z outer and b inner
    for (int z = -nz; z <= nz; z++) begin
      for (int b = b0; b < b0 + nb; b++) begin
        if (evaluate(slice, b, z, entry)) begin
          last_passers++;
          rank_insert(entry);
        end
        for (int h = 1; h <= 16; h++) begin
          if (first || harmonic_word[h] != last_word[h]) begin
            expected_reads++;
          end
          last_word[h] = harmonic_word[h];
        end
        first = 0;
      end
    end
    expected_candidates += candidates;
    expected_gather_min += (candidates - 1) * (16 / lanes) + 1;
  endfunction

  // Predict a pass from the slices that are ready now
  function automatic pass_t predict_pass(logic [7:0] mask, logic [7:0] tag, int lanes);
    pass_t pass;
    rank_count = 0;
    last_passers = 0;
    pass = '0;
    pass.tag = tag;
    for (int s = 0; s < SLICES; s++) begin
      if (mask[s] && slice_ready[s]) begin
        pass.members[s] = 1'b1;
        slice_busy[s] = 1;
        search_slice(s, lanes);
      end
    end
    pass.count = 5'(rank_count);
    for (int i = 0; i < rank_count; i++) begin
      pass.entries[i] = rank_entries[i];
    end
    return pass;
  endfunction

  function automatic bit pass_lists(pass_t pass, int b, int z);
    for (int i = 0; i < int'(pass.count); i++) begin
      if (int'(pass.entries[i][29:8]) == b && $signed(pass.entries[i][7:0]) == z) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic string entry_text(logic [55:0] entry);
    return $sformatf("score %0d stage %0d tag %0d b %0d z %0d", $signed(entry[55:40]), entry[39:38],
                     entry[37:30], entry[29:8], $signed(entry[7:0]));
  endfunction

endpackage
