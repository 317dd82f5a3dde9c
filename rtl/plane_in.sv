// Plane input and tile routing
module plane_in (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,
  input  logic [2:0]   s_axis_tdest,
  input  logic         s_axis_tuser,

  input  logic [7:0]   busy,
  input  logic         pass_start,
  input  logic [7:0]   pass_mask,
  input  logic         bist_active,

  output logic [7:0]   ready,

  output logic [7:0]   load_valid,
  output logic         load_first,
  output logic         load_last,
  output logic [255:0] load_data
);

  localparam logic [9:0] LAST_BEAT = 10'd511;

  logic         accept_valid;
  logic         accept_ready;
  logic         head_valid;
  logic         head_ready;
  logic         head_user;
  logic         head_last;
  logic [2:0]   head_dest;
  logic [255:0] head_data;
  logic [7:0]   held_slices;
  logic         take;
  logic         take_header;
  logic         take_data;
  logic         packet_open;
  logic [2:0]   packet_slice;
  logic [9:0]   beat_count;
  logic         beat_kept;
  logic [7:0]   load_valid_q;

  // Input register
  assign accept_valid  = s_axis_tvalid & ~bist_active;
  assign s_axis_tready = accept_ready & ~bist_active & rst_n;

  stream_register #(
    .WIDTH(261)
  ) u_input (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (accept_valid),
    .in_ready (accept_ready),
    .in_data  ({s_axis_tuser, s_axis_tlast, s_axis_tdest, s_axis_tdata}),
    .out_valid(head_valid),
    .out_ready(head_ready),
    .out_data ({head_user, head_last, head_dest, head_data})
  );

  // Hold a header for a busy slice, and one for a slice that a pass start
  // may take as a member in this cycle, because busy rises a cycle later.
  assign held_slices = busy | (pass_mask & {8{pass_start}});
  assign head_ready  = ~bist_active & ~(head_user & held_slices[head_dest]);

  assign take        = head_valid & head_ready;
  assign take_header = take & head_user;
  assign take_data   = take & ~head_user & packet_open;
  assign beat_kept   = ~beat_count[9];

  // Packet state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_open  <= 1'b0;
      packet_slice <= 3'd0;
      beat_count   <= 10'd0;
    end else if (bist_active) begin
      packet_open <= 1'b0;
    end else if (take_header) begin
      packet_open  <= ~head_last;
      packet_slice <= head_dest;
      beat_count   <= 10'd0;
    end else if (take_data) begin
      packet_open <= ~head_last;
      if (beat_kept) begin
        beat_count <= beat_count + 10'd1;
      end
    end
  end

  // Slice state: empty on its header, ready on the last beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 8'h00;
    end else if (bist_active) begin
      ready <= 8'h00;
    end else if (take_header) begin
      ready[head_dest] <= head_last;
    end else if (take_data && head_last) begin
      ready[packet_slice] <= 1'b1;
    end
  end

  // Route the beat to its slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid_q <= 8'h00;
    end else begin
      load_valid_q <= 8'h00;
      if (take_header) begin
        load_valid_q[head_dest] <= 1'b1;
      end else if (take_data && beat_kept) begin
        load_valid_q[packet_slice] <= 1'b1;
      end
    end
  end

  // Drop a beat taken in the cycle before BIST starts. It would reach its
  // slice in the same cycle as bist_en, and the slice ignores loads then.
  assign load_valid = load_valid_q & {8{~bist_active}};

  // Mark the 512th beat as last as well, so that a slice always sees the
  // end of its tile even when the packet runs on past the banks.
  always_ff @(posedge clk) begin
    load_first <= head_user;
    load_last  <= head_last | (~head_user & beat_count == LAST_BEAT);
    load_data  <= head_data;
  end

endmodule
