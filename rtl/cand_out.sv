// Candidate output stream
module cand_out (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic        in_trailer,
  input  logic [7:0]  in_tag,
  input  logic [55:0] in_entry,
  input  logic [7:0]  in_mask,
  input  logic [4:0]  in_count,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,

  output logic        trailer_sent,
  output logic        trailer_waiting
);

  logic [63:0] beat_data;
  logic        beat_valid;

  // Format a record or a trailer
  assign beat_data = in_trailer ? {in_tag, in_mask, 43'd0, in_count} : {in_tag, in_entry};

  // Output register
  stream_register #(
    .WIDTH(65),
    .SKID (1'b0)
  ) u_output (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (in_valid),
    .in_ready (in_ready),
    .in_data  ({in_trailer, beat_data}),
    .out_valid(beat_valid),
    .out_ready(m_axis_tready),
    .out_data ({m_axis_tlast, m_axis_tdata})
  );

  assign m_axis_tvalid = beat_valid & rst_n;

  // A trailer in the output register belongs to a pass that is still queued
  assign trailer_waiting = beat_valid & m_axis_tlast;

  // Count trailers as they leave
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trailer_sent <= 1'b0;
    end else begin
      trailer_sent <= beat_valid & m_axis_tready & m_axis_tlast;
    end
  end

endmodule
