// Gated SRAM bank with BIST
module bank_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        clk_en,

  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,

  input  logic        bist_en,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_wbit,
  input  logic        bist_cmp,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic        bank_clk;
  logic        ram_ce;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [63:0] ram_wdata;
  logic        compare_pending;
  logic        compare_bit;
  logic        mismatch;

  // Bank clock gate
  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (clk_en),
    .test_enable(test_mode),
    .gated_clk  (bank_clk)
  );

  // BIST or functional port
  assign ram_ce    = bist_en ? bist_ce : ce;
  assign ram_we    = bist_en ? bist_we : we;
  assign ram_addr  = bist_en ? bist_addr : addr;
  assign ram_wdata = bist_en ? {64{bist_wbit}} : wdata;

  fakeram_256x64 u_sram (
    .rd_out (rdata),
    .addr_in(ram_addr),
    .we_in  (ram_we),
    .wd_in  (ram_wdata),
    .clk    (bank_clk),
    .ce_in  (ram_ce)
  );

  // Keep the compare registers on the free clock, so that the check one
  // cycle after a read still happens if the bank gate has closed by then.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_pending <= 1'b0;
    end else begin
      compare_pending <= bist_en & bist_ce & ~bist_we & bist_cmp;
    end
  end

  always_ff @(posedge clk) begin
    compare_bit <= bist_wbit;
  end

  assign mismatch = compare_pending & (rdata != {64{compare_bit}});

  // Sticky fail flag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
