// Harmonic-sum detector testbench
`timescale 1ns/1ps

module hsd_tb;

  import hsd_tb_pkg::*;

  // Fixed latencies from the table "Latency" of the specification
  localparam int START_TO_FIRST_READ = 3;
  localparam int RANK_TO_OUTPUT = 7;

  // Clocks and resets
  real  period_ns = 1.0;
  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axil_rst_n = 1'b0;

  // Plane input
  logic [255:0] s_axis_plane_tdata;
  logic         s_axis_plane_tvalid;
  logic         s_axis_plane_tready;
  logic         s_axis_plane_tlast;
  logic [2:0]   s_axis_plane_tdest;
  logic         s_axis_plane_tuser;

  // Candidate output
  logic [63:0]  m_axis_cand_tdata;
  logic         m_axis_cand_tvalid;
  logic         m_axis_cand_tready;
  logic         m_axis_cand_tlast;

  // Control port
  logic [11:0]  s_axil_awaddr;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [11:0]  s_axil_araddr;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready;

  // JTAG and scan
  logic         tck;
  logic         tms;
  logic         tdi;
  logic         tdo;
  logic         trst_n;
  logic [71:0]  scan_out;

  bit           bist_running = 0;

  // Core clock with the AXI4-Lite clock rising on every other core edge
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axil_clk = ~axil_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  hsd_top dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .axil_clk           (axil_clk),
    .axil_rst_n         (axil_rst_n),
    .s_axis_plane_tdata (s_axis_plane_tdata),
    .s_axis_plane_tvalid(s_axis_plane_tvalid),
    .s_axis_plane_tready(s_axis_plane_tready),
    .s_axis_plane_tlast (s_axis_plane_tlast),
    .s_axis_plane_tdest (s_axis_plane_tdest),
    .s_axis_plane_tuser (s_axis_plane_tuser),
    .m_axis_cand_tdata  (m_axis_cand_tdata),
    .m_axis_cand_tvalid (m_axis_cand_tvalid),
    .m_axis_cand_tready (m_axis_cand_tready),
    .m_axis_cand_tlast  (m_axis_cand_tlast),
    .s_axil_awaddr      (s_axil_awaddr),
    .s_axil_awvalid     (s_axil_awvalid),
    .s_axil_awready     (s_axil_awready),
    .s_axil_wdata       (s_axil_wdata),
    .s_axil_wstrb       (s_axil_wstrb),
    .s_axil_wvalid      (s_axil_wvalid),
    .s_axil_wready      (s_axil_wready),
    .s_axil_bresp       (s_axil_bresp),
    .s_axil_bvalid      (s_axil_bvalid),
    .s_axil_bready      (s_axil_bready),
    .s_axil_araddr      (s_axil_araddr),
    .s_axil_arvalid     (s_axil_arvalid),
    .s_axil_arready     (s_axil_arready),
    .s_axil_rdata       (s_axil_rdata),
    .s_axil_rresp       (s_axil_rresp),
    .s_axil_rvalid      (s_axil_rvalid),
    .s_axil_rready      (s_axil_rready),
    .tck                (tck),
    .tms                (tms),
    .tdi                (tdi),
    .tdo                (tdo),
    .trst_n             (trst_n),
    .scan_in            (72'd0),
    .scan_out           (scan_out),
    .scan_enable        (1'b0),
    .test_mode          (1'b0)
  );

  hsd_plane_source u_plane (
    .clk         (clk),
    .rst_n       (rst_n),
    .bist_running(bist_running),
    .tdata       (s_axis_plane_tdata),
    .tvalid      (s_axis_plane_tvalid),
    .tready      (s_axis_plane_tready),
    .tlast       (s_axis_plane_tlast),
    .tdest       (s_axis_plane_tdest),
    .tuser       (s_axis_plane_tuser)
  );

  hsd_cand_monitor u_monitor (
    .clk   (clk),
    .rst_n (rst_n),
    .tdata (m_axis_cand_tdata),
    .tvalid(m_axis_cand_tvalid),
    .tready(m_axis_cand_tready),
    .tlast (m_axis_cand_tlast)
  );

  hsd_axil_host u_axil (
    .axil_clk  (axil_clk),
    .axil_rst_n(axil_rst_n),
    .awaddr    (s_axil_awaddr),
    .awvalid   (s_axil_awvalid),
    .awready   (s_axil_awready),
    .wdata     (s_axil_wdata),
    .wstrb     (s_axil_wstrb),
    .wvalid    (s_axil_wvalid),
    .wready    (s_axil_wready),
    .bresp     (s_axil_bresp),
    .bvalid    (s_axil_bvalid),
    .bready    (s_axil_bready),
    .araddr    (s_axil_araddr),
    .arvalid   (s_axil_arvalid),
    .arready   (s_axil_arready),
    .rdata     (s_axil_rdata),
    .rresp     (s_axil_rresp),
    .rvalid    (s_axil_rvalid),
    .rready    (s_axil_rready)
  );

  hsd_jtag_host u_jtag (
    .tck   (tck),
    .tms   (tms),
    .tdi   (tdi),
    .tdo   (tdo),
    .trst_n(trst_n)
  );

  `include "hsd_tb_tasks.svh"
  `include "hsd_tb_tests.svh"

  // Watchdog
  longint watchdog_cycles = 200000;

  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog expired after %0d cycles", watchdog_cycles));
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Run selection
  initial begin
    string test;
    int unsigned seed = 1;
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    test_name = test;
    plane_seed = seed;
    clear_scoreboard();
    void'($urandom(seed));
    #0;
    u_axil.drive_delay = period_ns / 10.0;
    $display("[%0s] seed %0d, clk period %0.3f ns", test, seed, period_ns);

    case (test)
      "workload": run_workload();
      "latency":  run_latency();
      "virus":    run_virus();
      "bist":     run_bist();
      "noise":    run_noise();
      "ties":     run_ties();
      "sources":  run_sources();
      "b0":       run_b0();
      "resets":   run_resets();
      "stress":   run_stress();
      "queue":    run_queue();
      "input":    run_input();
      "model":    run_model();
      default:    fail($sformatf("unknown test %0s", test));
    endcase

    finish_run();
  end

endmodule
