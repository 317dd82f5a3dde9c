// Column pipeline stage
module column_stage (
  input  logic             clk,
  input  logic             rst_in_n,
  output logic             rst_out_n,

  input  logic [1:0]       load_valid_in,
  input  logic             load_first_in,
  input  logic             load_last_in,
  input  logic [255:0]     load_data_in,
  output logic [1:0]       load_valid_out,
  output logic             load_first_out,
  output logic             load_last_out,
  output logic [255:0]     load_data_out,

  input  logic             cfg_valid_in,
  input  logic [5:0]       cfg_addr_in,
  input  logic [31:0]      cfg_data_in,
  output logic             cfg_valid_out,
  output logic [5:0]       cfg_addr_out,
  output logic [31:0]      cfg_data_out,

  input  logic [1:0]       start_in,
  output logic [1:0]       start_out,

  input  logic             bist_en_in,
  input  logic             bist_ce_in,
  input  logic             bist_we_in,
  input  logic [7:0]       bist_addr_in,
  input  logic             bist_wbit_in,
  input  logic             bist_cmp_in,
  input  logic             bist_clear_in,
  output logic             bist_en_out,
  output logic             bist_ce_out,
  output logic             bist_we_out,
  output logic [7:0]       bist_addr_out,
  output logic             bist_wbit_out,
  output logic             bist_cmp_out,
  output logic             bist_clear_out,

  input  logic [1:0]       res_valid_in,
  output logic [1:0]       res_ready_in,
  input  logic [1:0]       res_end_in,
  input  logic [1:0][55:0] res_data_in,
  output logic [1:0]       res_valid_out,
  input  logic [1:0]       res_ready_out,
  output logic [1:0]       res_end_out,
  output logic [1:0][55:0] res_data_out,

  input  logic [15:0]      bist_fail_in,
  output logic [15:0]      bist_fail_out,

  input  logic [1:0]       perf_gather_in,
  input  logic [1:0]       perf_cand_in,
  input  logic [1:0][3:0]  perf_access_in,
  output logic [1:0]       perf_gather_out,
  output logic [1:0]       perf_cand_out,
  output logic [1:0][3:0]  perf_access_out
);

  // Reset pipeline
  always_ff @(posedge clk) begin
    rst_out_n <= rst_in_n;
  end

  // Tile load bus, shared by both slices
  always_ff @(posedge clk) begin
    if (!rst_in_n) begin
      load_valid_out <= 2'b00;
    end else begin
      load_valid_out <= load_valid_in;
    end
  end

  always_ff @(posedge clk) begin
    load_first_out <= load_first_in;
    load_last_out  <= load_last_in;
    load_data_out  <= load_data_in;
  end

  // Configuration bus and pass starts
  always_ff @(posedge clk) begin
    if (!rst_in_n) begin
      cfg_valid_out <= 1'b0;
      start_out     <= 2'b00;
    end else begin
      cfg_valid_out <= cfg_valid_in;
      start_out     <= start_in;
    end
  end

  always_ff @(posedge clk) begin
    cfg_addr_out <= cfg_addr_in;
    cfg_data_out <= cfg_data_in;
  end

  // BIST operation
  always_ff @(posedge clk) begin
    if (!rst_in_n) begin
      bist_en_out    <= 1'b0;
      bist_ce_out    <= 1'b0;
      bist_we_out    <= 1'b0;
      bist_cmp_out   <= 1'b0;
      bist_clear_out <= 1'b0;
    end else begin
      bist_en_out    <= bist_en_in;
      bist_ce_out    <= bist_ce_in;
      bist_we_out    <= bist_we_in;
      bist_cmp_out   <= bist_cmp_in;
      bist_clear_out <= bist_clear_in;
    end
  end

  always_ff @(posedge clk) begin
    bist_addr_out <= bist_addr_in;
    bist_wbit_out <= bist_wbit_in;
  end

  // Result links
  for (genvar s = 0; s < 2; s++) begin : gen_link
    stream_register #(
      .WIDTH(57),
      .SKID (1'b0)
    ) u_link (
      .clk      (clk),
      .rst_n    (rst_in_n),
      .in_valid (res_valid_in[s]),
      .in_ready (res_ready_in[s]),
      .in_data  ({res_end_in[s], res_data_in[s]}),
      .out_valid(res_valid_out[s]),
      .out_ready(res_ready_out[s]),
      .out_data ({res_end_out[s], res_data_out[s]})
    );
  end

  // Fail flags and activity counts
  always_ff @(posedge clk) begin
    bist_fail_out <= bist_fail_in;
  end

  always_ff @(posedge clk) begin
    if (!rst_in_n) begin
      perf_gather_out <= 2'b00;
      perf_cand_out   <= 2'b00;
      perf_access_out <= '0;
    end else begin
      perf_gather_out <= perf_gather_in;
      perf_cand_out   <= perf_cand_in;
      perf_access_out <= perf_access_in;
    end
  end

endmodule
