// Stream register
module stream_register #(
  parameter int WIDTH = 8,
  parameter bit SKID  = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  if (SKID) begin : gen_skid
    logic             skid_valid;
    logic [WIDTH-1:0] skid_data;
    logic             main_load;

    // Take a beat only while the skid entry is free, so that in_ready comes
    // straight from a flip-flop at one beat a cycle.
    assign in_ready  = ~skid_valid;
    assign main_load = out_ready | ~out_valid;

    // Valid flags
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_valid  <= 1'b0;
        skid_valid <= 1'b0;
      end else if (main_load) begin
        out_valid  <= skid_valid | in_valid;
        skid_valid <= 1'b0;
      end else if (in_valid && !skid_valid) begin
        skid_valid <= 1'b1;
      end
    end

    // Data
    always_ff @(posedge clk) begin
      if (main_load) begin
        out_data <= skid_valid ? skid_data : in_data;
      end
    end

    always_ff @(posedge clk) begin
      if (!skid_valid) begin
        skid_data <= in_data;
      end
    end
  end else begin : gen_single
    // Take a beat only while empty, at one beat every two cycles, where
    // the rate matters less than the area.
    assign in_ready = ~out_valid;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_valid <= 1'b0;
      end else if (out_valid) begin
        out_valid <= ~out_ready;
      end else begin
        out_valid <= in_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (!out_valid) begin
        out_data <= in_data;
      end
    end
  end

endmodule
