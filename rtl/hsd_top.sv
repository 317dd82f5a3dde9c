// Harmonic-sum detector top
module hsd_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axil_clk,
  input  logic         axil_rst_n,

  input  logic [255:0] s_axis_plane_tdata,
  input  logic         s_axis_plane_tvalid,
  output logic         s_axis_plane_tready,
  input  logic         s_axis_plane_tlast,
  input  logic [2:0]   s_axis_plane_tdest,
  input  logic         s_axis_plane_tuser,

  output logic [63:0]  m_axis_cand_tdata,
  output logic         m_axis_cand_tvalid,
  input  logic         m_axis_cand_tready,
  output logic         m_axis_cand_tlast,

  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  input  logic         trst_n,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [71:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [71:0]  scan_out,
  input  logic         scan_enable,
  input  logic         test_mode
);

  // Test control and resets
  logic                 core_test_mode;
  logic                 scan_shift;
  logic                 reset_bypass;
  logic                 rst_core_n;
  logic                 rst_axil_n;

  // South band
  logic [7:0]           ready;
  logic [7:0]           busy;
  logic [3:0]           queue_count;
  logic                 trailer_waiting;
  logic [3:0]           passes_queued;
  logic [7:0]           load_valid;
  logic                 load_first;
  logic                 load_last;
  logic [255:0]         load_data;
  logic                 cfg_valid;
  logic [5:0]           cfg_addr;
  logic [31:0]          cfg_data;
  logic                 pass_start;
  logic [7:0]           pass_mask;
  logic [7:0]           pass_tag;
  logic [7:0]           slice_start;
  logic [7:0]           merge_res_valid;
  logic [7:0]           merge_res_ready;
  logic [7:0]           merge_res_end;
  logic [7:0][55:0]     merge_res_data;
  logic                 record_valid;
  logic                 record_ready;
  logic                 record_trailer;
  logic [7:0]           record_tag;
  logic [55:0]          record_entry;
  logic [7:0]           record_mask;
  logic [4:0]           record_count;
  logic                 trailer_sent;
  logic [7:0]           perf_gather;
  logic [7:0]           perf_cand;
  logic [7:0][3:0]      perf_access;

  // AXI4-Lite to core crossing
  logic                 write_active;
  logic                 write_request;
  logic [11:2]          write_address;
  logic [31:0]          write_data;
  logic                 write_ack;
  logic                 write_error;
  logic                 read_request;
  logic [11:2]          read_address;
  logic                 read_ack;
  logic                 read_error;
  logic [31:0]          read_data;

  // Memory BIST
  logic                 bist_run;
  logic                 bist_active;
  logic                 bist_done;
  logic [63:0]          bist_result;
  logic                 bist_en;
  logic                 bist_ce;
  logic                 bist_we;
  logic [7:0]           bist_addr;
  logic                 bist_wbit;
  logic                 bist_cmp;
  logic                 bist_clear;
  logic [63:0]          bank_fail;

  // Column feet in the south band
  logic [3:0][1:0]      base_load_valid;
  logic [3:0][1:0]      base_start;
  logic [3:0][1:0]      band_res_valid;
  logic [3:0][1:0]      band_res_ready;
  logic [3:0][1:0]      band_res_end;
  logic [3:0][1:0][55:0] band_res_data;
  logic [3:0][15:0]     band_bist_fail;
  logic [3:0][1:0]      band_perf_gather;
  logic [3:0][1:0]      band_perf_cand;
  logic [3:0][1:0][3:0] band_perf_access;

  // Vertical run from the south band to the spine
  logic [3:0]           span_rst_n;
  logic [3:0][1:0]      span_load_valid;
  logic [3:0]           span_load_first;
  logic [3:0]           span_load_last;
  logic [3:0][255:0]    span_load_data;
  logic [3:0]           span_cfg_valid;
  logic [3:0][5:0]      span_cfg_addr;
  logic [3:0][31:0]     span_cfg_data;
  logic [3:0][1:0]      span_start;
  logic [3:0]           span_bist_en;
  logic [3:0]           span_bist_ce;
  logic [3:0]           span_bist_we;
  logic [3:0][7:0]      span_bist_addr;
  logic [3:0]           span_bist_wbit;
  logic [3:0]           span_bist_cmp;
  logic [3:0]           span_bist_clear;
  logic [3:0][1:0]      span_res_valid;
  logic [3:0][1:0]      span_res_ready;
  logic [3:0][1:0]      span_res_end;
  logic [3:0][1:0][55:0] span_res_data;
  logic [3:0][15:0]     span_bist_fail;
  logic [3:0][1:0]      span_perf_gather;
  logic [3:0][1:0]      span_perf_cand;
  logic [3:0][1:0][3:0] span_perf_access;

  // Spine to the slices, south row [0] and north row [1]
  logic [3:0]           column_rst_n;
  logic [3:0][1:0]      column_load_valid;
  logic [3:0]           column_load_first;
  logic [3:0]           column_load_last;
  logic [3:0][255:0]    column_load_data;
  logic [3:0]           column_cfg_valid;
  logic [3:0][5:0]      column_cfg_addr;
  logic [3:0][31:0]     column_cfg_data;
  logic [3:0][1:0]      column_start;
  logic [3:0]           column_bist_en;
  logic [3:0]           column_bist_ce;
  logic [3:0]           column_bist_we;
  logic [3:0][7:0]      column_bist_addr;
  logic [3:0]           column_bist_wbit;
  logic [3:0]           column_bist_cmp;
  logic [3:0]           column_bist_clear;
  logic [3:0][1:0]      column_res_valid;
  logic [3:0][1:0]      column_res_ready;
  logic [3:0][1:0]      column_res_end;
  logic [3:0][1:0][55:0] column_res_data;
  logic [3:0][15:0]     column_bist_fail;
  logic [3:0][1:0]      column_perf_gather;
  logic [3:0][1:0]      column_perf_cand;
  logic [3:0][1:0][3:0] column_perf_access;

  // Slice status outputs the top does not use, because it tracks each
  // slice from pass start to the merge taking its end-of-list beat.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]           slice_busy;
  logic [7:0]           slice_pass_end;
  logic                 clock_test_enable;
  /* verilator lint_on UNUSEDSIGNAL */

  // Scan control
  scan_ctrl u_scan_ctrl (
    .test_mode        (test_mode),
    .scan_enable      (scan_enable),
    .core_test_mode   (core_test_mode),
    .scan_shift       (scan_shift),
    .clock_test_enable(clock_test_enable),
    .reset_bypass     (reset_bypass)
  );

  // Top-level chains are stitched by the flow
  assign scan_out[71:64] = 8'h00;

  // Reset synchronizers
  reset_sync u_reset_core (
    .clk      (clk),
    .rst_in_n (rst_n),
    .test_mode(reset_bypass),
    .rst_out_n(rst_core_n)
  );

  reset_sync u_reset_axil (
    .clk      (axil_clk),
    .rst_in_n (axil_rst_n),
    .test_mode(reset_bypass),
    .rst_out_n(rst_axil_n)
  );

  // Plane input
  plane_in u_plane_in (
    .clk          (clk),
    .rst_n        (rst_core_n),
    .s_axis_tdata (s_axis_plane_tdata),
    .s_axis_tvalid(s_axis_plane_tvalid),
    .s_axis_tready(s_axis_plane_tready),
    .s_axis_tlast (s_axis_plane_tlast),
    .s_axis_tdest (s_axis_plane_tdest),
    .s_axis_tuser (s_axis_plane_tuser),
    .busy         (busy),
    .pass_start   (pass_start),
    .pass_mask    (pass_mask),
    .bist_active  (bist_active),
    .ready        (ready),
    .load_valid   (load_valid),
    .load_first   (load_first),
    .load_last    (load_last),
    .load_data    (load_data)
  );

  // Pass queue and merge
  slice_merge u_slice_merge (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .pass_start (pass_start),
    .pass_mask  (pass_mask),
    .pass_tag   (pass_tag),
    .ready      (ready),
    .bist_active(bist_active),
    .start      (slice_start),
    .busy       (busy),
    .queue_count(queue_count),
    .res_valid  (merge_res_valid),
    .res_ready  (merge_res_ready),
    .res_end    (merge_res_end),
    .res_data   (merge_res_data),
    .out_valid  (record_valid),
    .out_ready  (record_ready),
    .out_trailer(record_trailer),
    .out_tag    (record_tag),
    .out_entry  (record_entry),
    .out_mask   (record_mask),
    .out_count  (record_count)
  );

  // Candidate output
  cand_out u_cand_out (
    .clk          (clk),
    .rst_n        (rst_core_n),
    .in_valid     (record_valid),
    .in_ready     (record_ready),
    .in_trailer   (record_trailer),
    .in_tag       (record_tag),
    .in_entry     (record_entry),
    .in_mask      (record_mask),
    .in_count     (record_count),
    .m_axis_tdata (m_axis_cand_tdata),
    .m_axis_tvalid(m_axis_cand_tvalid),
    .m_axis_tready(m_axis_cand_tready),
    .m_axis_tlast (m_axis_cand_tlast),
    .trailer_sent (trailer_sent),
    .trailer_waiting(trailer_waiting)
  );

  // A pass stays queued until its trailer has left m_axis_cand
  assign passes_queued = queue_count + {3'b000, trailer_waiting};

  // Control port
  axil_regs u_axil_regs (
    .axil_clk      (axil_clk),
    .axil_rst_n    (rst_axil_n),
    .s_axil_awaddr (s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata  (s_axil_wdata),
    .s_axil_wstrb  (s_axil_wstrb),
    .s_axil_wvalid (s_axil_wvalid),
    .s_axil_wready (s_axil_wready),
    .s_axil_bresp  (s_axil_bresp),
    .s_axil_bvalid (s_axil_bvalid),
    .s_axil_bready (s_axil_bready),
    .s_axil_araddr (s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata  (s_axil_rdata),
    .s_axil_rresp  (s_axil_rresp),
    .s_axil_rvalid (s_axil_rvalid),
    .s_axil_rready (s_axil_rready),
    .write_active  (write_active),
    .write_request (write_request),
    .write_address (write_address),
    .write_data    (write_data),
    .write_ack     (write_ack),
    .write_error   (write_error),
    .read_request  (read_request),
    .read_address  (read_address),
    .read_ack      (read_ack),
    .read_error    (read_error),
    .read_data     (read_data)
  );

  core_regs u_core_regs (
    .clk          (clk),
    .rst_n        (rst_core_n),
    .write_active (write_active),
    .write_request(write_request),
    .write_address(write_address),
    .write_data   (write_data),
    .write_ack    (write_ack),
    .write_error  (write_error),
    .read_request (read_request),
    .read_address (read_address),
    .read_ack     (read_ack),
    .read_error   (read_error),
    .read_data    (read_data),
    .ready        (ready),
    .busy         (busy),
    .queue_count  (passes_queued),
    .bist_active  (bist_active),
    .bist_done    (bist_done),
    .trailer_sent (trailer_sent),
    .perf_gather  (perf_gather),
    .perf_cand    (perf_cand),
    .perf_access  (perf_access),
    .pass_start   (pass_start),
    .pass_mask    (pass_mask),
    .pass_tag     (pass_tag),
    .cfg_valid    (cfg_valid),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data)
  );

  // JTAG and memory BIST
  jtag_tap u_jtag_tap (
    .tck      (tck),
    .trst_n   (trst_n),
    .tms      (tms),
    .tdi      (tdi),
    .tdo      (tdo),
    .bist_run (bist_run),
    .bist_done(bist_done),
    .bist_fail(bist_result)
  );

  mbist u_mbist (
    .clk       (clk),
    .rst_n     (rst_core_n),
    .run       (bist_run),
    .active    (bist_active),
    .done      (bist_done),
    .fail      (bist_result),
    .bist_en   (bist_en),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_wbit (bist_wbit),
    .bist_cmp  (bist_cmp),
    .bist_clear(bist_clear),
    .bank_fail (bank_fail)
  );

  // Map slice k to column k mod 4, south row below 4 and north row above
  for (genvar c = 0; c < 4; c++) begin : gen_column_map
    assign base_load_valid[c] = {load_valid[c+4], load_valid[c]};
    assign base_start[c]      = {slice_start[c+4], slice_start[c]};

    assign {merge_res_valid[c+4], merge_res_valid[c]} = band_res_valid[c];
    assign {merge_res_end[c+4], merge_res_end[c]}     = band_res_end[c];
    assign {merge_res_data[c+4], merge_res_data[c]}   = band_res_data[c];
    assign band_res_ready[c] = {merge_res_ready[c+4], merge_res_ready[c]};

    assign {bank_fail[8*c+39:8*c+32], bank_fail[8*c+7:8*c]} = band_bist_fail[c];
    assign {perf_gather[c+4], perf_gather[c]}                = band_perf_gather[c];
    assign {perf_cand[c+4], perf_cand[c]}                    = band_perf_cand[c];
    assign {perf_access[c+4], perf_access[c]}                = band_perf_access[c];
  end

  // Column feet
  column_stage u_base_0 (
    .clk            (clk),
    .rst_in_n       (rst_core_n),
    .rst_out_n      (span_rst_n[0]),
    .load_valid_in  (base_load_valid[0]),
    .load_first_in  (load_first),
    .load_last_in   (load_last),
    .load_data_in   (load_data),
    .load_valid_out (span_load_valid[0]),
    .load_first_out (span_load_first[0]),
    .load_last_out  (span_load_last[0]),
    .load_data_out  (span_load_data[0]),
    .cfg_valid_in   (cfg_valid),
    .cfg_addr_in    (cfg_addr),
    .cfg_data_in    (cfg_data),
    .cfg_valid_out  (span_cfg_valid[0]),
    .cfg_addr_out   (span_cfg_addr[0]),
    .cfg_data_out   (span_cfg_data[0]),
    .start_in       (base_start[0]),
    .start_out      (span_start[0]),
    .bist_en_in     (bist_en),
    .bist_ce_in     (bist_ce),
    .bist_we_in     (bist_we),
    .bist_addr_in   (bist_addr),
    .bist_wbit_in   (bist_wbit),
    .bist_cmp_in    (bist_cmp),
    .bist_clear_in  (bist_clear),
    .bist_en_out    (span_bist_en[0]),
    .bist_ce_out    (span_bist_ce[0]),
    .bist_we_out    (span_bist_we[0]),
    .bist_addr_out  (span_bist_addr[0]),
    .bist_wbit_out  (span_bist_wbit[0]),
    .bist_cmp_out   (span_bist_cmp[0]),
    .bist_clear_out (span_bist_clear[0]),
    .res_valid_in   (span_res_valid[0]),
    .res_ready_in   (span_res_ready[0]),
    .res_end_in     (span_res_end[0]),
    .res_data_in    (span_res_data[0]),
    .res_valid_out  (band_res_valid[0]),
    .res_ready_out  (band_res_ready[0]),
    .res_end_out    (band_res_end[0]),
    .res_data_out   (band_res_data[0]),
    .bist_fail_in   (span_bist_fail[0]),
    .bist_fail_out  (band_bist_fail[0]),
    .perf_gather_in (span_perf_gather[0]),
    .perf_cand_in   (span_perf_cand[0]),
    .perf_access_in (span_perf_access[0]),
    .perf_gather_out(band_perf_gather[0]),
    .perf_cand_out  (band_perf_cand[0]),
    .perf_access_out(band_perf_access[0])
  );

  column_stage u_base_1 (
    .clk            (clk),
    .rst_in_n       (rst_core_n),
    .rst_out_n      (span_rst_n[1]),
    .load_valid_in  (base_load_valid[1]),
    .load_first_in  (load_first),
    .load_last_in   (load_last),
    .load_data_in   (load_data),
    .load_valid_out (span_load_valid[1]),
    .load_first_out (span_load_first[1]),
    .load_last_out  (span_load_last[1]),
    .load_data_out  (span_load_data[1]),
    .cfg_valid_in   (cfg_valid),
    .cfg_addr_in    (cfg_addr),
    .cfg_data_in    (cfg_data),
    .cfg_valid_out  (span_cfg_valid[1]),
    .cfg_addr_out   (span_cfg_addr[1]),
    .cfg_data_out   (span_cfg_data[1]),
    .start_in       (base_start[1]),
    .start_out      (span_start[1]),
    .bist_en_in     (bist_en),
    .bist_ce_in     (bist_ce),
    .bist_we_in     (bist_we),
    .bist_addr_in   (bist_addr),
    .bist_wbit_in   (bist_wbit),
    .bist_cmp_in    (bist_cmp),
    .bist_clear_in  (bist_clear),
    .bist_en_out    (span_bist_en[1]),
    .bist_ce_out    (span_bist_ce[1]),
    .bist_we_out    (span_bist_we[1]),
    .bist_addr_out  (span_bist_addr[1]),
    .bist_wbit_out  (span_bist_wbit[1]),
    .bist_cmp_out   (span_bist_cmp[1]),
    .bist_clear_out (span_bist_clear[1]),
    .res_valid_in   (span_res_valid[1]),
    .res_ready_in   (span_res_ready[1]),
    .res_end_in     (span_res_end[1]),
    .res_data_in    (span_res_data[1]),
    .res_valid_out  (band_res_valid[1]),
    .res_ready_out  (band_res_ready[1]),
    .res_end_out    (band_res_end[1]),
    .res_data_out   (band_res_data[1]),
    .bist_fail_in   (span_bist_fail[1]),
    .bist_fail_out  (band_bist_fail[1]),
    .perf_gather_in (span_perf_gather[1]),
    .perf_cand_in   (span_perf_cand[1]),
    .perf_access_in (span_perf_access[1]),
    .perf_gather_out(band_perf_gather[1]),
    .perf_cand_out  (band_perf_cand[1]),
    .perf_access_out(band_perf_access[1])
  );

  column_stage u_base_2 (
    .clk            (clk),
    .rst_in_n       (rst_core_n),
    .rst_out_n      (span_rst_n[2]),
    .load_valid_in  (base_load_valid[2]),
    .load_first_in  (load_first),
    .load_last_in   (load_last),
    .load_data_in   (load_data),
    .load_valid_out (span_load_valid[2]),
    .load_first_out (span_load_first[2]),
    .load_last_out  (span_load_last[2]),
    .load_data_out  (span_load_data[2]),
    .cfg_valid_in   (cfg_valid),
    .cfg_addr_in    (cfg_addr),
    .cfg_data_in    (cfg_data),
    .cfg_valid_out  (span_cfg_valid[2]),
    .cfg_addr_out   (span_cfg_addr[2]),
    .cfg_data_out   (span_cfg_data[2]),
    .start_in       (base_start[2]),
    .start_out      (span_start[2]),
    .bist_en_in     (bist_en),
    .bist_ce_in     (bist_ce),
    .bist_we_in     (bist_we),
    .bist_addr_in   (bist_addr),
    .bist_wbit_in   (bist_wbit),
    .bist_cmp_in    (bist_cmp),
    .bist_clear_in  (bist_clear),
    .bist_en_out    (span_bist_en[2]),
    .bist_ce_out    (span_bist_ce[2]),
    .bist_we_out    (span_bist_we[2]),
    .bist_addr_out  (span_bist_addr[2]),
    .bist_wbit_out  (span_bist_wbit[2]),
    .bist_cmp_out   (span_bist_cmp[2]),
    .bist_clear_out (span_bist_clear[2]),
    .res_valid_in   (span_res_valid[2]),
    .res_ready_in   (span_res_ready[2]),
    .res_end_in     (span_res_end[2]),
    .res_data_in    (span_res_data[2]),
    .res_valid_out  (band_res_valid[2]),
    .res_ready_out  (band_res_ready[2]),
    .res_end_out    (band_res_end[2]),
    .res_data_out   (band_res_data[2]),
    .bist_fail_in   (span_bist_fail[2]),
    .bist_fail_out  (band_bist_fail[2]),
    .perf_gather_in (span_perf_gather[2]),
    .perf_cand_in   (span_perf_cand[2]),
    .perf_access_in (span_perf_access[2]),
    .perf_gather_out(band_perf_gather[2]),
    .perf_cand_out  (band_perf_cand[2]),
    .perf_access_out(band_perf_access[2])
  );

  column_stage u_base_3 (
    .clk            (clk),
    .rst_in_n       (rst_core_n),
    .rst_out_n      (span_rst_n[3]),
    .load_valid_in  (base_load_valid[3]),
    .load_first_in  (load_first),
    .load_last_in   (load_last),
    .load_data_in   (load_data),
    .load_valid_out (span_load_valid[3]),
    .load_first_out (span_load_first[3]),
    .load_last_out  (span_load_last[3]),
    .load_data_out  (span_load_data[3]),
    .cfg_valid_in   (cfg_valid),
    .cfg_addr_in    (cfg_addr),
    .cfg_data_in    (cfg_data),
    .cfg_valid_out  (span_cfg_valid[3]),
    .cfg_addr_out   (span_cfg_addr[3]),
    .cfg_data_out   (span_cfg_data[3]),
    .start_in       (base_start[3]),
    .start_out      (span_start[3]),
    .bist_en_in     (bist_en),
    .bist_ce_in     (bist_ce),
    .bist_we_in     (bist_we),
    .bist_addr_in   (bist_addr),
    .bist_wbit_in   (bist_wbit),
    .bist_cmp_in    (bist_cmp),
    .bist_clear_in  (bist_clear),
    .bist_en_out    (span_bist_en[3]),
    .bist_ce_out    (span_bist_ce[3]),
    .bist_we_out    (span_bist_we[3]),
    .bist_addr_out  (span_bist_addr[3]),
    .bist_wbit_out  (span_bist_wbit[3]),
    .bist_cmp_out   (span_bist_cmp[3]),
    .bist_clear_out (span_bist_clear[3]),
    .res_valid_in   (span_res_valid[3]),
    .res_ready_in   (span_res_ready[3]),
    .res_end_in     (span_res_end[3]),
    .res_data_in    (span_res_data[3]),
    .res_valid_out  (band_res_valid[3]),
    .res_ready_out  (band_res_ready[3]),
    .res_end_out    (band_res_end[3]),
    .res_data_out   (band_res_data[3]),
    .bist_fail_in   (span_bist_fail[3]),
    .bist_fail_out  (band_bist_fail[3]),
    .perf_gather_in (span_perf_gather[3]),
    .perf_cand_in   (span_perf_cand[3]),
    .perf_access_in (span_perf_access[3]),
    .perf_gather_out(band_perf_gather[3]),
    .perf_cand_out  (band_perf_cand[3]),
    .perf_access_out(band_perf_access[3])
  );

  // Spine registers
  column_stage u_spine_0 (
    .clk            (clk),
    .rst_in_n       (span_rst_n[0]),
    .rst_out_n      (column_rst_n[0]),
    .load_valid_in  (span_load_valid[0]),
    .load_first_in  (span_load_first[0]),
    .load_last_in   (span_load_last[0]),
    .load_data_in   (span_load_data[0]),
    .load_valid_out (column_load_valid[0]),
    .load_first_out (column_load_first[0]),
    .load_last_out  (column_load_last[0]),
    .load_data_out  (column_load_data[0]),
    .cfg_valid_in   (span_cfg_valid[0]),
    .cfg_addr_in    (span_cfg_addr[0]),
    .cfg_data_in    (span_cfg_data[0]),
    .cfg_valid_out  (column_cfg_valid[0]),
    .cfg_addr_out   (column_cfg_addr[0]),
    .cfg_data_out   (column_cfg_data[0]),
    .start_in       (span_start[0]),
    .start_out      (column_start[0]),
    .bist_en_in     (span_bist_en[0]),
    .bist_ce_in     (span_bist_ce[0]),
    .bist_we_in     (span_bist_we[0]),
    .bist_addr_in   (span_bist_addr[0]),
    .bist_wbit_in   (span_bist_wbit[0]),
    .bist_cmp_in    (span_bist_cmp[0]),
    .bist_clear_in  (span_bist_clear[0]),
    .bist_en_out    (column_bist_en[0]),
    .bist_ce_out    (column_bist_ce[0]),
    .bist_we_out    (column_bist_we[0]),
    .bist_addr_out  (column_bist_addr[0]),
    .bist_wbit_out  (column_bist_wbit[0]),
    .bist_cmp_out   (column_bist_cmp[0]),
    .bist_clear_out (column_bist_clear[0]),
    .res_valid_in   (column_res_valid[0]),
    .res_ready_in   (column_res_ready[0]),
    .res_end_in     (column_res_end[0]),
    .res_data_in    (column_res_data[0]),
    .res_valid_out  (span_res_valid[0]),
    .res_ready_out  (span_res_ready[0]),
    .res_end_out    (span_res_end[0]),
    .res_data_out   (span_res_data[0]),
    .bist_fail_in   (column_bist_fail[0]),
    .bist_fail_out  (span_bist_fail[0]),
    .perf_gather_in (column_perf_gather[0]),
    .perf_cand_in   (column_perf_cand[0]),
    .perf_access_in (column_perf_access[0]),
    .perf_gather_out(span_perf_gather[0]),
    .perf_cand_out  (span_perf_cand[0]),
    .perf_access_out(span_perf_access[0])
  );

  column_stage u_spine_1 (
    .clk            (clk),
    .rst_in_n       (span_rst_n[1]),
    .rst_out_n      (column_rst_n[1]),
    .load_valid_in  (span_load_valid[1]),
    .load_first_in  (span_load_first[1]),
    .load_last_in   (span_load_last[1]),
    .load_data_in   (span_load_data[1]),
    .load_valid_out (column_load_valid[1]),
    .load_first_out (column_load_first[1]),
    .load_last_out  (column_load_last[1]),
    .load_data_out  (column_load_data[1]),
    .cfg_valid_in   (span_cfg_valid[1]),
    .cfg_addr_in    (span_cfg_addr[1]),
    .cfg_data_in    (span_cfg_data[1]),
    .cfg_valid_out  (column_cfg_valid[1]),
    .cfg_addr_out   (column_cfg_addr[1]),
    .cfg_data_out   (column_cfg_data[1]),
    .start_in       (span_start[1]),
    .start_out      (column_start[1]),
    .bist_en_in     (span_bist_en[1]),
    .bist_ce_in     (span_bist_ce[1]),
    .bist_we_in     (span_bist_we[1]),
    .bist_addr_in   (span_bist_addr[1]),
    .bist_wbit_in   (span_bist_wbit[1]),
    .bist_cmp_in    (span_bist_cmp[1]),
    .bist_clear_in  (span_bist_clear[1]),
    .bist_en_out    (column_bist_en[1]),
    .bist_ce_out    (column_bist_ce[1]),
    .bist_we_out    (column_bist_we[1]),
    .bist_addr_out  (column_bist_addr[1]),
    .bist_wbit_out  (column_bist_wbit[1]),
    .bist_cmp_out   (column_bist_cmp[1]),
    .bist_clear_out (column_bist_clear[1]),
    .res_valid_in   (column_res_valid[1]),
    .res_ready_in   (column_res_ready[1]),
    .res_end_in     (column_res_end[1]),
    .res_data_in    (column_res_data[1]),
    .res_valid_out  (span_res_valid[1]),
    .res_ready_out  (span_res_ready[1]),
    .res_end_out    (span_res_end[1]),
    .res_data_out   (span_res_data[1]),
    .bist_fail_in   (column_bist_fail[1]),
    .bist_fail_out  (span_bist_fail[1]),
    .perf_gather_in (column_perf_gather[1]),
    .perf_cand_in   (column_perf_cand[1]),
    .perf_access_in (column_perf_access[1]),
    .perf_gather_out(span_perf_gather[1]),
    .perf_cand_out  (span_perf_cand[1]),
    .perf_access_out(span_perf_access[1])
  );

  column_stage u_spine_2 (
    .clk            (clk),
    .rst_in_n       (span_rst_n[2]),
    .rst_out_n      (column_rst_n[2]),
    .load_valid_in  (span_load_valid[2]),
    .load_first_in  (span_load_first[2]),
    .load_last_in   (span_load_last[2]),
    .load_data_in   (span_load_data[2]),
    .load_valid_out (column_load_valid[2]),
    .load_first_out (column_load_first[2]),
    .load_last_out  (column_load_last[2]),
    .load_data_out  (column_load_data[2]),
    .cfg_valid_in   (span_cfg_valid[2]),
    .cfg_addr_in    (span_cfg_addr[2]),
    .cfg_data_in    (span_cfg_data[2]),
    .cfg_valid_out  (column_cfg_valid[2]),
    .cfg_addr_out   (column_cfg_addr[2]),
    .cfg_data_out   (column_cfg_data[2]),
    .start_in       (span_start[2]),
    .start_out      (column_start[2]),
    .bist_en_in     (span_bist_en[2]),
    .bist_ce_in     (span_bist_ce[2]),
    .bist_we_in     (span_bist_we[2]),
    .bist_addr_in   (span_bist_addr[2]),
    .bist_wbit_in   (span_bist_wbit[2]),
    .bist_cmp_in    (span_bist_cmp[2]),
    .bist_clear_in  (span_bist_clear[2]),
    .bist_en_out    (column_bist_en[2]),
    .bist_ce_out    (column_bist_ce[2]),
    .bist_we_out    (column_bist_we[2]),
    .bist_addr_out  (column_bist_addr[2]),
    .bist_wbit_out  (column_bist_wbit[2]),
    .bist_cmp_out   (column_bist_cmp[2]),
    .bist_clear_out (column_bist_clear[2]),
    .res_valid_in   (column_res_valid[2]),
    .res_ready_in   (column_res_ready[2]),
    .res_end_in     (column_res_end[2]),
    .res_data_in    (column_res_data[2]),
    .res_valid_out  (span_res_valid[2]),
    .res_ready_out  (span_res_ready[2]),
    .res_end_out    (span_res_end[2]),
    .res_data_out   (span_res_data[2]),
    .bist_fail_in   (column_bist_fail[2]),
    .bist_fail_out  (span_bist_fail[2]),
    .perf_gather_in (column_perf_gather[2]),
    .perf_cand_in   (column_perf_cand[2]),
    .perf_access_in (column_perf_access[2]),
    .perf_gather_out(span_perf_gather[2]),
    .perf_cand_out  (span_perf_cand[2]),
    .perf_access_out(span_perf_access[2])
  );

  column_stage u_spine_3 (
    .clk            (clk),
    .rst_in_n       (span_rst_n[3]),
    .rst_out_n      (column_rst_n[3]),
    .load_valid_in  (span_load_valid[3]),
    .load_first_in  (span_load_first[3]),
    .load_last_in   (span_load_last[3]),
    .load_data_in   (span_load_data[3]),
    .load_valid_out (column_load_valid[3]),
    .load_first_out (column_load_first[3]),
    .load_last_out  (column_load_last[3]),
    .load_data_out  (column_load_data[3]),
    .cfg_valid_in   (span_cfg_valid[3]),
    .cfg_addr_in    (span_cfg_addr[3]),
    .cfg_data_in    (span_cfg_data[3]),
    .cfg_valid_out  (column_cfg_valid[3]),
    .cfg_addr_out   (column_cfg_addr[3]),
    .cfg_data_out   (column_cfg_data[3]),
    .start_in       (span_start[3]),
    .start_out      (column_start[3]),
    .bist_en_in     (span_bist_en[3]),
    .bist_ce_in     (span_bist_ce[3]),
    .bist_we_in     (span_bist_we[3]),
    .bist_addr_in   (span_bist_addr[3]),
    .bist_wbit_in   (span_bist_wbit[3]),
    .bist_cmp_in    (span_bist_cmp[3]),
    .bist_clear_in  (span_bist_clear[3]),
    .bist_en_out    (column_bist_en[3]),
    .bist_ce_out    (column_bist_ce[3]),
    .bist_we_out    (column_bist_we[3]),
    .bist_addr_out  (column_bist_addr[3]),
    .bist_wbit_out  (column_bist_wbit[3]),
    .bist_cmp_out   (column_bist_cmp[3]),
    .bist_clear_out (column_bist_clear[3]),
    .res_valid_in   (column_res_valid[3]),
    .res_ready_in   (column_res_ready[3]),
    .res_end_in     (column_res_end[3]),
    .res_data_in    (column_res_data[3]),
    .res_valid_out  (span_res_valid[3]),
    .res_ready_out  (span_res_ready[3]),
    .res_end_out    (span_res_end[3]),
    .res_data_out   (span_res_data[3]),
    .bist_fail_in   (column_bist_fail[3]),
    .bist_fail_out  (span_bist_fail[3]),
    .perf_gather_in (column_perf_gather[3]),
    .perf_cand_in   (column_perf_cand[3]),
    .perf_access_in (column_perf_access[3]),
    .perf_gather_out(span_perf_gather[3]),
    .perf_cand_out  (span_perf_cand[3]),
    .perf_access_out(span_perf_access[3])
  );

  // Slices
  hsd_slice u_slice_0 (
    .clk         (clk),
    .rst_n       (column_rst_n[0]),
    .load_valid  (column_load_valid[0][0]),
    .load_first  (column_load_first[0]),
    .load_last   (column_load_last[0]),
    .load_data   (column_load_data[0]),
    .cfg_valid   (column_cfg_valid[0]),
    .cfg_addr    (column_cfg_addr[0]),
    .cfg_data    (column_cfg_data[0]),
    .ctl_start   (column_start[0][0]),
    .ctl_busy    (slice_busy[0]),
    .ctl_pass_end(slice_pass_end[0]),
    .res_valid   (column_res_valid[0][0]),
    .res_end     (column_res_end[0][0]),
    .res_data    (column_res_data[0][0]),
    .res_ready   (column_res_ready[0][0]),
    .bist_en     (column_bist_en[0]),
    .bist_ce     (column_bist_ce[0]),
    .bist_we     (column_bist_we[0]),
    .bist_addr   (column_bist_addr[0]),
    .bist_wbit   (column_bist_wbit[0]),
    .bist_cmp    (column_bist_cmp[0]),
    .bist_clear  (column_bist_clear[0]),
    .bist_fail   (column_bist_fail[0][7:0]),
    .perf_gather (column_perf_gather[0][0]),
    .perf_cand   (column_perf_cand[0][0]),
    .perf_access (column_perf_access[0][0]),
    .scan_in     (scan_in[7:0]),
    .scan_out    (scan_out[7:0]),
    .scan_enable (scan_shift),
    .test_mode   (core_test_mode)
  );

  hsd_slice u_slice_1 (
    .clk         (clk),
    .rst_n       (column_rst_n[1]),
    .load_valid  (column_load_valid[1][0]),
    .load_first  (column_load_first[1]),
    .load_last   (column_load_last[1]),
    .load_data   (column_load_data[1]),
    .cfg_valid   (column_cfg_valid[1]),
    .cfg_addr    (column_cfg_addr[1]),
    .cfg_data    (column_cfg_data[1]),
    .ctl_start   (column_start[1][0]),
    .ctl_busy    (slice_busy[1]),
    .ctl_pass_end(slice_pass_end[1]),
    .res_valid   (column_res_valid[1][0]),
    .res_end     (column_res_end[1][0]),
    .res_data    (column_res_data[1][0]),
    .res_ready   (column_res_ready[1][0]),
    .bist_en     (column_bist_en[1]),
    .bist_ce     (column_bist_ce[1]),
    .bist_we     (column_bist_we[1]),
    .bist_addr   (column_bist_addr[1]),
    .bist_wbit   (column_bist_wbit[1]),
    .bist_cmp    (column_bist_cmp[1]),
    .bist_clear  (column_bist_clear[1]),
    .bist_fail   (column_bist_fail[1][7:0]),
    .perf_gather (column_perf_gather[1][0]),
    .perf_cand   (column_perf_cand[1][0]),
    .perf_access (column_perf_access[1][0]),
    .scan_in     (scan_in[15:8]),
    .scan_out    (scan_out[15:8]),
    .scan_enable (scan_shift),
    .test_mode   (core_test_mode)
  );

  hsd_slice u_slice_2 (
    .clk         (clk),
    .rst_n       (column_rst_n[2]),
    .load_valid  (column_load_valid[2][0]),
    .load_first  (column_load_first[2]),
    .load_last   (column_load_last[2]),
    .load_data   (column_load_data[2]),
    .cfg_valid   (column_cfg_valid[2]),
    .cfg_addr    (column_cfg_addr[2]),
    .cfg_data    (column_cfg_data[2]),
    .ctl_start   (column_start[2][0]),
    .ctl_busy    (slice_busy[2]),
    .ctl_pass_end(slice_pass_end[2]),
    .res_valid   (column_res_valid[2][0]),
    .res_end     (column_res_end[2][0]),
    .res_data    (column_res_data[2][0]),
    .res_ready   (column_res_ready[2][0]),
    .bist_en     (column_bist_en[2]),
    .bist_ce     (column_bist_ce[2]),
    .bist_we     (column_bist_we[2]),
    .bist_addr   (column_bist_addr[2]),
    .bist_wbit   (column_bist_wbit[2]),
    .bist_cmp    (column_bist_cmp[2]),
    .bist_clear  (column_bist_clear[2]),
    .bist_fail   (column_bist_fail[2][7:0]),
    .perf_gather (column_perf_gather[2][0]),
    .perf_cand   (column_perf_cand[2][0]),
    .perf_access (column_perf_access[2][0]),
    .scan_in     (scan_in[23:16]),
    .scan_out    (scan_out[23:16]),
    .scan_enable (scan_shift),
    .test_mode   (core_test_mode)
  );

  hsd_slice u_slice_3 (
    .clk         (clk),
    .rst_n       (column_rst_n[3]),
    .load_valid  (column_load_valid[3][0]),
    .load_first  (column_load_first[3]),
    .load_last   (column_load_last[3]),
    .load_data   (column_load_data[3]),
    .cfg_valid   (column_cfg_valid[3]),
    .cfg_addr    (column_cfg_addr[3]),
    .cfg_data    (column_cfg_data[3]),
    .ctl_start   (column_start[3][0]),
    .ctl_busy    (slice_busy[3]),
    .ctl_pass_end(slice_pass_end[3]),
    .res_valid   (column_res_valid[3][0]),
    .res_end     (column_res_end[3][0]),
    .res_data    (column_res_data[3][0]),
    .res_ready   (column_res_ready[3][0]),
    .bist_en     (column_bist_en[3]),
    .bist_ce     (column_bist_ce[3]),
    .bist_we     (column_bist_we[3]),
    .bist_addr   (column_bist_addr[3]),
    .bist_wbit   (column_bist_wbit[3]),
    .bist_cmp    (column_bist_cmp[3]),
    .bist_clear  (column_bist_clear[3]),
    .bist_fail   (column_bist_fail[3][7:0]),
    .perf_gather (column_perf_gather[3][0]),
    .perf_cand   (column_perf_cand[3][0]),
    .perf_access (column_perf_access[3][0]),
    .scan_in     (scan_in[31:24]),
    .scan_out    (scan_out[31:24]),
    .scan_enable (scan_shift),
    .test_mode   (core_test_mode)
  );

  hsd_slice u_slice_4 (
    .clk         (clk),
    .rst_n       (column_rst_n[0]),
    .load_valid  (column_load_valid[0][1]),
    .load_first  (column_load_first[0]),
    .load_last   (column_load_last[0]),
    .load_data   (column_load_data[0]),
    .cfg_valid   (column_cfg_valid[0]),
    .cfg_addr    (column_cfg_addr[0]),
    .cfg_data    (column_cfg_data[0]),
    .ctl_start   (column_start[0][1]),
    .ctl_busy    (slice_busy[4]),
    .ctl_pass_end(slice_pass_end[4]),
    .res_valid   (column_res_valid[0][1]),
    .res_end     (column_res_end[0][1]),
    .res_data    (column_res_data[0][1]),
    .res_ready   (column_res_ready[0][1]),
    .bist_en     (column_bist_en[0]),
    .bist_ce     (column_bist_ce[0]),
    .bist_we     (column_bist_we[0]),
    .bist_addr   (column_bist_addr[0]),
    .bist_wbit   (column_bist_wbit[0]),
    .bist_cmp    (column_bist_cmp[0]),
    .bist_clear  (column_bist_clear[0]),
    .bist_fail   (column_bist_fail[0][15:8]),
    .perf_gather (column_perf_gather[0][1]),
    .perf_cand   (column_perf_cand[0][1]),
    .perf_access (column_perf_access[0][1]),
    .scan_in     (scan_in[39:32]),
    .scan_out    (scan_out[39:32]),
    .scan_enable (scan_shift),
    .test_mode   (core_test_mode)
  );

  hsd_slice u_slice_5 (
    .clk         (clk),
    .rst_n       (column_rst_n[1]),
    .load_valid  (column_load_valid[1][1]),
    .load_first  (column_load_first[1]),
    .load_last   (column_load_last[1]),
    .load_data   (column_load_data[1]),
    .cfg_valid   (column_cfg_valid[1]),
    .cfg_addr    (column_cfg_addr[1]),
    .cfg_data    (column_cfg_data[1]),
    .ctl_start   (column_start[1][1]),
    .ctl_busy    (slice_busy[5]),
    .ctl_pass_end(slice_pass_end[5]),
    .res_valid   (column_res_valid[1][1]),
    .res_end     (column_res_end[1][1]),
    .res_data    (column_res_data[1][1]),
    .res_ready   (column_res_ready[1][1]),
    .bist_en     (column_bist_en[1]),
    .bist_ce     (column_bist_ce[1]),
    .bist_we     (column_bist_we[1]),
    .bist_addr   (column_bist_addr[1]),
    .bist_wbit   (column_bist_wbit[1]),
    .bist_cmp    (column_bist_cmp[1]),
    .bist_clear  (column_bist_clear[1]),
    .bist_fail   (column_bist_fail[1][15:8]),
    .perf_gather (column_perf_gather[1][1]),
    .perf_cand   (column_perf_cand[1][1]),
    .perf_access (column_perf_access[1][1]),
    .scan_in     (scan_in[47:40]),
    .scan_out    (scan_out[47:40]),
    .scan_enable (scan_shift),
    .test_mode   (core_test_mode)
  );

  hsd_slice u_slice_6 (
    .clk         (clk),
    .rst_n       (column_rst_n[2]),
    .load_valid  (column_load_valid[2][1]),
    .load_first  (column_load_first[2]),
    .load_last   (column_load_last[2]),
    .load_data   (column_load_data[2]),
    .cfg_valid   (column_cfg_valid[2]),
    .cfg_addr    (column_cfg_addr[2]),
    .cfg_data    (column_cfg_data[2]),
    .ctl_start   (column_start[2][1]),
    .ctl_busy    (slice_busy[6]),
    .ctl_pass_end(slice_pass_end[6]),
    .res_valid   (column_res_valid[2][1]),
    .res_end     (column_res_end[2][1]),
    .res_data    (column_res_data[2][1]),
    .res_ready   (column_res_ready[2][1]),
    .bist_en     (column_bist_en[2]),
    .bist_ce     (column_bist_ce[2]),
    .bist_we     (column_bist_we[2]),
    .bist_addr   (column_bist_addr[2]),
    .bist_wbit   (column_bist_wbit[2]),
    .bist_cmp    (column_bist_cmp[2]),
    .bist_clear  (column_bist_clear[2]),
    .bist_fail   (column_bist_fail[2][15:8]),
    .perf_gather (column_perf_gather[2][1]),
    .perf_cand   (column_perf_cand[2][1]),
    .perf_access (column_perf_access[2][1]),
    .scan_in     (scan_in[55:48]),
    .scan_out    (scan_out[55:48]),
    .scan_enable (scan_shift),
    .test_mode   (core_test_mode)
  );

  hsd_slice u_slice_7 (
    .clk         (clk),
    .rst_n       (column_rst_n[3]),
    .load_valid  (column_load_valid[3][1]),
    .load_first  (column_load_first[3]),
    .load_last   (column_load_last[3]),
    .load_data   (column_load_data[3]),
    .cfg_valid   (column_cfg_valid[3]),
    .cfg_addr    (column_cfg_addr[3]),
    .cfg_data    (column_cfg_data[3]),
    .ctl_start   (column_start[3][1]),
    .ctl_busy    (slice_busy[7]),
    .ctl_pass_end(slice_pass_end[7]),
    .res_valid   (column_res_valid[3][1]),
    .res_end     (column_res_end[3][1]),
    .res_data    (column_res_data[3][1]),
    .res_ready   (column_res_ready[3][1]),
    .bist_en     (column_bist_en[3]),
    .bist_ce     (column_bist_ce[3]),
    .bist_we     (column_bist_we[3]),
    .bist_addr   (column_bist_addr[3]),
    .bist_wbit   (column_bist_wbit[3]),
    .bist_cmp    (column_bist_cmp[3]),
    .bist_clear  (column_bist_clear[3]),
    .bist_fail   (column_bist_fail[3][15:8]),
    .perf_gather (column_perf_gather[3][1]),
    .perf_cand   (column_perf_cand[3][1]),
    .perf_access (column_perf_access[3][1]),
    .scan_in     (scan_in[63:56]),
    .scan_out    (scan_out[63:56]),
    .scan_enable (scan_shift),
    .test_mode   (core_test_mode)
  );

endmodule
