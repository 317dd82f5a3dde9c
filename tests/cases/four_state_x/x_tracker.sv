// Request tracker with an unreset busy flag
module x_tracker (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start_valid,
  output logic       start_ready,
  input  logic [7:0] start_data,
  output logic       done_valid,
  output logic [7:0] done_data
);

  logic       busy;
  logic [7:0] held;

  // Take a request and report it one cycle later
  always_ff @(posedge clk) begin
    if (start_valid && !busy) begin
      busy <= 1'b1;
      held <= start_data;
    end else if (busy) begin
      busy <= 1'b0;
    end
  end

  assign start_ready = !busy & rst_n;
  assign done_valid  = busy;
  assign done_data   = held;

endmodule
