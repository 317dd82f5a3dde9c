// Pass queue and result merge
module slice_merge (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            pass_start,
  input  logic [7:0]      pass_mask,
  input  logic [7:0]      pass_tag,
  input  logic [7:0]      ready,
  input  logic            bist_active,

  output logic [7:0]      start,
  output logic [7:0]      busy,
  output logic [3:0]      queue_count,

  input  logic [7:0]      res_valid,
  output logic [7:0]      res_ready,
  input  logic [7:0]      res_end,
  input  logic [7:0][55:0] res_data,

  output logic            out_valid,
  input  logic            out_ready,
  output logic            out_trailer,
  output logic [7:0]      out_tag,
  output logic [55:0]     out_entry,
  output logic [7:0]      out_mask,
  output logic [4:0]      out_count
);

  localparam int DEPTH   = 8;
  localparam int NODES   = 7;
  localparam int STREAMS = 15;
  localparam int ROOT    = 14;

  logic [DEPTH-1:0][7:0]   queue_members;
  logic [DEPTH-1:0][7:0]   queue_tags;
  logic [DEPTH-1:0]        queue_aborted;
  logic [7:0]              members;
  logic                    pass_active;
  logic                    pass_end;
  logic [7:0]              leaf_valid;
  logic [7:0]              leaf_end;
  logic [7:0][55:0]        leaf_data;
  logic [7:0]              leaf_pop;
  logic [STREAMS-1:0]      stream_valid;
  logic [STREAMS-1:0]      stream_end;
  logic [STREAMS-1:0][55:0] stream_data;
  logic [STREAMS-1:0]      stream_pop;
  logic [NODES-1:0]        node_done;
  logic [NODES-1:0]        node_finish;
  logic [4:0]              record_count;
  logic                    flush;
  logic                    record_taken;

  // Members of a new pass
  assign members = pass_mask & ready;

  // Start members and mark them busy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start <= 8'h00;
    end else begin
      start <= pass_start ? members : 8'h00;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 8'h00;
    end else begin
      busy <= (busy & ~(leaf_pop & leaf_end)) | (pass_start ? members : 8'h00);
    end
  end

  // Pass queue, oldest entry first
  assign pass_active = queue_count != 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 4'd0;
    end else begin
      queue_count <= queue_count + {3'b000, pass_start} - {3'b000, pass_end};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (pass_start && queue_count - {3'b000, pass_end} == 4'(i)) begin
        queue_members[i] <= members;
        queue_tags[i]    <= pass_tag;
      end else if (pass_end && i < DEPTH - 1) begin
        queue_members[i] <= queue_members[i+1];
        queue_tags[i]    <= queue_tags[i+1];
      end
    end
  end

  // Abort every pass in the queue while BIST runs. Its members go on
  // gathering from banks that the march has taken over, so their lists are
  // drained and dropped, and only the trailer goes out.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_aborted <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (pass_start && queue_count - {3'b000, pass_end} == 4'(i)) begin
          queue_aborted[i] <= bist_active;
        end else if (pass_end && i < DEPTH - 1) begin
          queue_aborted[i] <= queue_aborted[i+1] | bist_active;
        end else begin
          queue_aborted[i] <= queue_aborted[i] | bist_active;
        end
      end
    end
  end

  // Input buffers near the merge
  for (genvar k = 0; k < 8; k++) begin : gen_leaf
    stream_register #(
      .WIDTH(57),
      .SKID (1'b0)
    ) u_leaf (
      .clk      (clk),
      .rst_n    (rst_n),
      .in_valid (res_valid[k]),
      .in_ready (res_ready[k]),
      .in_data  ({res_end[k], res_data[k]}),
      .out_valid(leaf_valid[k]),
      .out_ready(leaf_pop[k]),
      .out_data ({leaf_end[k], leaf_data[k]})
    );
  end

  // Present a slice outside the current pass as an ended list
  for (genvar k = 0; k < 8; k++) begin : gen_stream
    assign stream_valid[k] = pass_active & (leaf_valid[k] | ~queue_members[0][k]);
    assign stream_end[k]   = leaf_end[k] | ~queue_members[0][k];
    assign stream_data[k]  = leaf_data[k];
    assign leaf_pop[k]     = stream_pop[k] & queue_members[0][k];
  end

  // Merge tree: node n merges streams 2n and 2n+1 into stream 8+n
  for (genvar n = 0; n < NODES; n++) begin : gen_node
    localparam int A = 2 * n;
    localparam int B = 2 * n + 1;
    localparam int Y = 8 + n;

    logic        a_valid;
    logic        a_end;
    logic [55:0] a_data;
    logic        b_valid;
    logic        b_end;
    logic [55:0] b_data;
    logic        open;
    logic        both_valid;
    logic        both_end;
    logic        pop_a;
    logic        pop_b;
    logic        finish;
    logic        a_first;
    logic        push_valid;
    logic        push_ready;
    logic        push_end;
    logic [55:0] push_data;

    assign a_valid = stream_valid[A];
    assign a_end   = stream_end[A];
    assign a_data  = stream_data[A];
    assign b_valid = stream_valid[B];
    assign b_end   = stream_end[B];
    assign b_data  = stream_data[B];
    assign open    = pass_active & ~node_done[n];

    // Order by score, highest first, then by key, lowest first
    assign a_first = {~a_data[55], a_data[54:40], ~a_data[39:0]} >= {~b_data[55], b_data[54:40], ~b_data[39:0]};

    assign both_valid = open & a_valid & b_valid;
    assign both_end   = a_end & b_end;

    // Pick the next entry in order. After the sixteenth record has gone
    // out, take whatever either side offers and drop it, so that the lists
    // drain without waiting for their order.
    always_comb begin
      push_valid = 1'b0;
      push_end   = 1'b0;
      push_data  = a_data;
      pop_a      = 1'b0;
      pop_b      = 1'b0;
      finish     = 1'b0;
      if (both_valid && both_end) begin
        push_valid = 1'b1;
        push_end   = 1'b1;
        pop_a      = push_ready;
        pop_b      = push_ready;
        finish     = push_ready;
      end else if (flush) begin
        pop_a = open & a_valid & ~a_end;
        pop_b = open & b_valid & ~b_end;
      end else if (both_valid) begin
        push_valid = 1'b1;
        if (b_end || (!a_end && a_first)) begin
          pop_a = push_ready;
        end else begin
          push_data = b_data;
          pop_b     = push_ready;
        end
      end
    end

    assign stream_pop[A]  = pop_a;
    assign stream_pop[B]  = pop_b;
    assign node_finish[n] = finish;

    stream_register #(
      .WIDTH(57),
      .SKID (1'b0)
    ) u_node (
      .clk      (clk),
      .rst_n    (rst_n),
      .in_valid (push_valid),
      .in_ready (push_ready),
      .in_data  ({push_end, push_data}),
      .out_valid(stream_valid[Y]),
      .out_ready(stream_pop[Y]),
      .out_data ({stream_end[Y], stream_data[Y]})
    );
  end

  // Stop each node after its end marker until the pass is over
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_done <= '0;
    end else if (pass_end) begin
      node_done <= '0;
    end else begin
      node_done <= node_done | node_finish;
    end
  end

  // Send the first 16 records, then drop the rest
  assign flush        = record_count[4] | queue_aborted[0];
  assign out_valid    = stream_valid[ROOT] & (stream_end[ROOT] | ~flush);
  assign out_trailer  = stream_end[ROOT];
  assign out_tag      = queue_tags[0];
  assign out_entry    = stream_data[ROOT];
  assign out_mask     = queue_members[0];
  assign out_count    = record_count;

  assign record_taken     = out_valid & out_ready & ~stream_end[ROOT];
  assign pass_end         = out_valid & out_ready & stream_end[ROOT];
  assign stream_pop[ROOT] = stream_valid[ROOT] & (out_ready | (flush & ~stream_end[ROOT]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_count <= 5'd0;
    end else if (pass_end) begin
      record_count <= 5'd0;
    end else if (record_taken) begin
      record_count <= record_count + 5'd1;
    end
  end

endmodule
