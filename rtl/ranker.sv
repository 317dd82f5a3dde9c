// Top-16 ranked list
module ranker (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        clear,
  input  logic        insert_valid,
  input  logic [55:0] insert_entry,
  input  logic        drain,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [55:0] res_data,
  output logic        res_end,

  output logic        idle
);

  localparam int DEPTH = 16;

  logic [55:0]      slot [DEPTH];
  logic [55:0]      slot_next [DEPTH];
  logic [DEPTH-1:0] occupied;
  logic             draining;

  logic [DEPTH-1:0] compare;
  logic             ahead_of_pending;

  logic             pending_valid;
  logic [55:0]      pending_entry;
  logic [DEPTH-1:0] pending_compare;
  logic             pending_ahead;
  logic [DEPTH-1:0] previous_shift;

  logic [DEPTH-1:0] beaten;
  logic [DEPTH-1:0] shift;
  logic             advance;

  // Entry a ranks ahead of entry b on a higher score, then on a smaller key
  function automatic logic ahead(input logic [55:0] a, input logic [55:0] b);
    logic signed [15:0] score_a;
    logic signed [15:0] score_b;
    score_a = a[55:40];
    score_b = b[55:40];
    return (score_a > score_b) || ((score_a == score_b) && (a[39:0] < b[39:0]));
  endfunction

  // Compare the new entry with the list and with the pending entry
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      compare[i] = !occupied[i] || ahead(insert_entry, slot[i]);
    end
  end

  assign ahead_of_pending = ahead(insert_entry, pending_entry);

  // Register the compares
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= insert_valid;
    end
  end

  always_ff @(posedge clk) begin
    pending_entry   <= insert_entry;
    pending_compare <= compare;
    pending_ahead   <= ahead_of_pending;
    previous_shift  <= shift;
  end

  // Correct the compares for the entry that landed in the meantime. Slots
  // at and below its place moved down by one, so each takes the compare
  // of the slot above, and its own place takes the compare against it.
  always_comb begin
    beaten[0] = previous_shift[0] ? pending_ahead : pending_compare[0];
    for (int i = 1; i < DEPTH; i++) begin
      if (!previous_shift[i]) begin
        beaten[i] = pending_compare[i];
      end else if (previous_shift[i-1]) begin
        beaten[i] = pending_compare[i-1];
      end else begin
        beaten[i] = pending_ahead;
      end
    end
  end

  assign shift   = pending_valid ? beaten : '0;
  assign advance = draining && res_ready;

  // Pop the head while draining, else insert and push the tail down
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      slot_next[i] = slot[i];
    end
    if (advance) begin
      for (int i = 0; i < DEPTH - 1; i++) begin
        slot_next[i] = slot[i+1];
      end
    end else begin
      slot_next[0] = shift[0] ? pending_entry : slot[0];
      for (int i = 1; i < DEPTH; i++) begin
        if (shift[i-1]) begin
          slot_next[i] = slot[i-1];
        end else if (shift[i]) begin
          slot_next[i] = pending_entry;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      slot[i] <= slot_next[i];
    end
  end

  // Track the filled slots
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      occupied <= '0;
    end else if (advance) begin
      occupied <= {1'b0, occupied[DEPTH-1:1]};
    end else if (|shift) begin
      occupied <= {occupied[DEPTH-2:0], 1'b1};
    end
  end

  // Start draining on drain. It must come at least one cycle after the last
  // insert_valid, so that the pending entry has landed before the first pop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draining <= 1'b0;
    end else if (drain) begin
      draining <= 1'b1;
    end else if (advance && !occupied[0]) begin
      draining <= 1'b0;
    end
  end

  // Send the head, then one end beat with zero data
  assign res_valid = draining;
  assign res_end   = draining && !occupied[0];
  assign res_data  = occupied[0] ? slot[0] : 56'b0;
  assign idle      = !draining && !pending_valid;

endmodule
