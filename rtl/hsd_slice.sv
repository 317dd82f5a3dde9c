// Harmonic-sum slice
module hsd_slice #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         load_valid,
  input  logic         load_first,
  input  logic         load_last,
  input  logic [255:0] load_data,

  input  logic         cfg_valid,
  input  logic [5:0]   cfg_addr,
  // Search registers use bits 19 to 0 only
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]  cfg_data,
  // verilator lint_on UNUSEDSIGNAL

  input  logic         ctl_start,
  output logic         ctl_busy,
  output logic         ctl_pass_end,

  output logic         res_valid,
  output logic         res_end,
  output logic [55:0]  res_data,
  input  logic         res_ready,

  input  logic         bist_en,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_wbit,
  input  logic         bist_cmp,
  input  logic         bist_clear,
  output logic [7:0]   bist_fail,

  // Chains are stitched by the flow
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]   scan_in,
  input  logic         scan_enable,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]   scan_out,
  input  logic         test_mode,

  output logic         perf_gather,
  output logic         perf_cand,
  output logic [3:0]   perf_access
);

  // Drain the ranker 7 cycles after the last candidate leaves the crossbar.
  // That covers 2 cycles of adder tree and 4 of normalize and threshold, and
  // the ranker needs its drain one cycle after the last insertion.
  localparam logic [2:0] FLUSH_CYCLES = 3'd7;

  typedef enum logic [1:0] {
    IDLE,
    GATHER,
    FLUSH,
    DRAIN
  } slice_state_t;

  slice_state_t           state;
  logic [2:0]             flush_count;
  logic                   start;
  logic                   gathering;
  logic                   rank_clear;
  logic                   rank_drain;
  logic                   end_taken;

  logic                   cfg_valid_q;
  logic [5:0]             cfg_addr_q;
  logic [19:0]            cfg_data_q;

  logic                   bist_en_q;
  logic                   bist_ce_q;
  logic                   bist_we_q;
  logic [7:0]             bist_addr_q;
  logic                   bist_wbit_q;
  logic                   bist_cmp_q;
  logic                   bist_clear_q;

  logic                   load_active;
  logic                   write_valid;
  logic                   write_upper;
  logic [7:0]             write_addr;
  logic [255:0]           write_data;

  logic [LANES-1:0]       req_valid;
  logic [LANES-1:0]       req_ready;
  logic [LANES-1:0][10:0] req_word;
  logic [LANES-1:0][1:0]  req_offset;
  logic [LANES-1:0][1:0]  req_harmonic;
  logic [LANES-1:0]       req_last;
  logic [LANES-1:0][1:0]  req_slot;
  logic                   issue_done;
  logic                   retire;
  logic                   lanes_idle;

  logic [7:0]             bank_ce;
  logic [7:0]             bank_we;
  logic [7:0][7:0]        bank_addr;
  logic [7:0][63:0]       bank_wdata;
  logic [7:0][63:0]       bank_rdata;
  logic                   bank_clk_en;
  logic [7:0]             bank_access;

  logic                   cand_valid;
  logic [15:0][15:0]      cand_power;
  logic [15:0]            cand_power_array [16];
  logic [21:0]            cand_b;
  logic [7:0]             cand_z;
  logic                   cand_final;

  logic [7:0]             tile_tag;
  logic [3:0][19:0]       mean;
  logic [3:0][15:0]       scale;
  logic [3:0][15:0]       thresh;
  logic [19:0]            mean_array [4];
  logic [15:0]            scale_array [4];
  logic [15:0]            thresh_array [4];

  logic                   sum_valid;
  logic [16:0]            sum2;
  logic [17:0]            sum4;
  logic [18:0]            sum8;
  logic [19:0]            sum16;
  logic [21:0]            sum_b;
  logic [7:0]             sum_z;

  logic                   entry_valid;
  logic [55:0]            entry;

  assign scan_out = '0;

  // Register the configuration and BIST ports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid_q  <= 1'b0;
      bist_en_q    <= 1'b0;
      bist_ce_q    <= 1'b0;
      bist_we_q    <= 1'b0;
      bist_cmp_q   <= 1'b0;
      bist_clear_q <= 1'b0;
    end else begin
      cfg_valid_q  <= cfg_valid;
      bist_en_q    <= bist_en;
      bist_ce_q    <= bist_ce;
      bist_we_q    <= bist_we;
      bist_cmp_q   <= bist_cmp;
      bist_clear_q <= bist_clear;
    end
  end

  always_ff @(posedge clk) begin
    cfg_addr_q  <= cfg_addr;
    cfg_data_q  <= cfg_data[19:0];
    bist_addr_q <= bist_addr;
    bist_wbit_q <= bist_wbit;
  end

  // Pass sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= IDLE;
      flush_count  <= '0;
      start        <= 1'b0;
      gathering    <= 1'b0;
      ctl_pass_end <= 1'b0;
    end else begin
      start        <= ctl_start & (state == IDLE);
      ctl_pass_end <= end_taken;
      if (ctl_start & (state == IDLE)) begin
        gathering <= 1'b1;
      end else if (~start & issue_done & lanes_idle) begin
        gathering <= 1'b0;
      end
      unique case (state)
        IDLE: begin
          if (ctl_start) begin
            state <= GATHER;
          end
        end
        GATHER: begin
          if (cand_final) begin
            state       <= FLUSH;
            flush_count <= FLUSH_CYCLES - 3'd1;
          end
        end
        FLUSH: begin
          flush_count <= flush_count - 3'd1;
          if (flush_count == 3'd0) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (end_taken) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign rank_clear  = start;
  assign rank_drain  = (state == FLUSH) & (flush_count == 3'd0);
  assign end_taken   = res_valid & res_ready & res_end;
  assign ctl_busy    = state != IDLE;
  assign perf_gather = gathering & (start | ~(issue_done & lanes_idle));
  assign perf_cand   = cand_valid;

  // Keep the bank clocks running for a whole load or pass
  assign bank_clk_en = load_active | write_valid | (state == GATHER) | bist_en_q;

  // Count bank accesses, registered
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      bank_access[k] = bist_en_q ? bist_ce_q : bank_ce[k];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      perf_access <= '0;
    end else begin
      perf_access <= 4'(bank_access[0]) + 4'(bank_access[1]) + 4'(bank_access[2]) + 4'(bank_access[3])
                   + 4'(bank_access[4]) + 4'(bank_access[5]) + 4'(bank_access[6]) + 4'(bank_access[7]);
    end
  end

  addr_gen #(
    .LANES(LANES)
  ) u_addr_gen (
    .clk         (clk),
    .rst_n       (rst_n),
    .load_valid  (load_valid),
    .load_first  (load_first),
    .load_last   (load_last),
    .load_data   (load_data),
    .cfg_valid   (cfg_valid_q),
    .cfg_addr    (cfg_addr_q),
    .cfg_data    (cfg_data_q),
    .start       (start),
    .retire      (retire),
    .load_active (load_active),
    .write_valid (write_valid),
    .write_upper (write_upper),
    .write_addr  (write_addr),
    .write_data  (write_data),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .req_word    (req_word),
    .req_offset  (req_offset),
    .req_harmonic(req_harmonic),
    .req_last    (req_last),
    .req_slot    (req_slot),
    .issue_done  (issue_done),
    .cand_b      (cand_b),
    .cand_z      (cand_z),
    .cand_final  (cand_final),
    .tile_tag    (tile_tag),
    .mean        (mean),
    .scale       (scale),
    .thresh      (thresh)
  );

  bank_xbar #(
    .LANES(LANES)
  ) u_bank_xbar (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (start),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .req_word    (req_word),
    .req_offset  (req_offset),
    .req_harmonic(req_harmonic),
    .req_last    (req_last),
    .req_slot    (req_slot),
    .retire      (retire),
    .lanes_idle  (lanes_idle),
    .write_valid (write_valid),
    .write_upper (write_upper),
    .write_addr  (write_addr),
    .write_data  (write_data),
    .bank_ce     (bank_ce),
    .bank_we     (bank_we),
    .bank_addr   (bank_addr),
    .bank_wdata  (bank_wdata),
    .bank_rdata  (bank_rdata),
    .cand_valid  (cand_valid),
    .cand_power  (cand_power)
  );

  // Banks
  for (genvar k = 0; k < 8; k++) begin : g_bank
    bank_ram u_bank_ram (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .clk_en    (bank_clk_en),
      .ce        (bank_ce[k]),
      .we        (bank_we[k]),
      .addr      (bank_addr[k]),
      .wdata     (bank_wdata[k]),
      .rdata     (bank_rdata[k]),
      .bist_en   (bist_en_q),
      .bist_ce   (bist_ce_q),
      .bist_we   (bist_we_q),
      .bist_addr (bist_addr_q),
      .bist_wbit (bist_wbit_q),
      .bist_cmp  (bist_cmp_q),
      .bist_clear(bist_clear_q),
      .bist_fail (bist_fail[k])
    );
  end

  // Unpack the arrays for the datapath units
  always_comb begin
    for (int h = 0; h < 16; h++) begin
      cand_power_array[h] = cand_power[h];
    end
    for (int s = 0; s < 4; s++) begin
      mean_array[s]   = mean[s];
      scale_array[s]  = scale[s];
      thresh_array[s] = thresh[s];
    end
  end

  adder_tree u_adder_tree (
    .clk       (clk),
    .rst_n     (rst_n),
    .cand_valid(cand_valid),
    .cand_power(cand_power_array),
    .cand_b    (cand_b),
    .cand_z    (cand_z),
    .sum_valid (sum_valid),
    .sum2      (sum2),
    .sum4      (sum4),
    .sum8      (sum8),
    .sum16     (sum16),
    .sum_b     (sum_b),
    .sum_z     (sum_z)
  );

  norm_threshold u_norm_threshold (
    .clk        (clk),
    .rst_n      (rst_n),
    .sum_valid  (sum_valid),
    .sum2       (sum2),
    .sum4       (sum4),
    .sum8       (sum8),
    .sum16      (sum16),
    .sum_b      (sum_b),
    .sum_z      (sum_z),
    .mean       (mean_array),
    .scale      (scale_array),
    .thresh     (thresh_array),
    .tile_tag   (tile_tag),
    .entry_valid(entry_valid),
    .entry      (entry)
  );

  ranker u_ranker (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (rank_clear),
    .insert_valid(entry_valid),
    .insert_entry(entry),
    .drain       (rank_drain),
    .res_valid   (res_valid),
    .res_end     (res_end),
    .res_data    (res_data),
    .res_ready   (res_ready),
    // The pass ends on the end-of-list beat, not on the ranker's idle flag
    // verilator lint_off PINCONNECTEMPTY
    .idle        ()
    // verilator lint_on PINCONNECTEMPTY
  );

endmodule
