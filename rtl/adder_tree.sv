// Harmonic sum tree
module adder_tree (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cand_valid,
  input  logic [15:0] cand_power [16],
  input  logic [21:0] cand_b,
  input  logic [7:0]  cand_z,

  output logic        sum_valid,
  output logic [16:0] sum2,
  output logic [17:0] sum4,
  output logic [18:0] sum8,
  output logic [19:0] sum16,
  output logic [21:0] sum_b,
  output logic [7:0]  sum_z
);

  // Carry-save vectors are kept at the full 20-bit width. The sums are
  // exact modulo 2^20, which holds every stage sum.
  typedef struct packed {
    logic [19:0] sum;
    logic [19:0] carry;
  } pair_t;

  function automatic pair_t compress3(input logic [19:0] a, input logic [19:0] b, input logic [19:0] c);
    pair_t result;
    result.sum   = a ^ b ^ c;
    result.carry = {(a[18:0] & b[18:0]) | (a[18:0] & c[18:0]) | (b[18:0] & c[18:0]), 1'b0};
    return result;
  endfunction

  function automatic pair_t compress4(input logic [19:0] a, input logic [19:0] b, input logic [19:0] c,
                                      input logic [19:0] d);
    pair_t first;
    first = compress3(a, b, c);
    return compress3(first.sum, first.carry, d);
  endfunction

  function automatic pair_t merge(input pair_t x, input pair_t y);
    return compress4(x.sum, x.carry, y.sum, y.carry);
  endfunction

  logic [19:0] power [16];
  pair_t       group [4];
  pair_t       half_low;
  pair_t       half_high;
  pair_t       total;

  logic        valid_q;
  logic [16:0] sum2_q;
  pair_t       sum4_q;
  pair_t       sum8_q;
  pair_t       sum16_q;
  logic [21:0] b_q;
  logic [7:0]  z_q;

  // Widen the powers
  always_comb begin
    for (int h = 0; h < 16; h++) begin
      power[h] = {4'b0, cand_power[h]};
    end
  end

  // Reduce each group of four harmonics
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      group[g] = compress4(power[4*g], power[4*g+1], power[4*g+2], power[4*g+3]);
    end
  end

  // Combine groups for the eight- and sixteen-harmonic sums
  assign half_low  = merge(group[0], group[1]);
  assign half_high = merge(group[2], group[3]);
  assign total     = merge(half_low, half_high);

  // Register the carry-save stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= cand_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum2_q  <= cand_power[0] + cand_power[1];
    sum4_q  <= group[0];
    sum8_q  <= half_low;
    sum16_q <= total;
    b_q     <= cand_b;
    z_q     <= cand_z;
  end

  // Resolve the carries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= valid_q;
    end
  end

  always_ff @(posedge clk) begin
    sum2  <= sum2_q;
    sum4  <= sum4_q.sum[17:0] + sum4_q.carry[17:0];
    sum8  <= sum8_q.sum[18:0] + sum8_q.carry[18:0];
    sum16 <= sum16_q.sum + sum16_q.carry;
    sum_b <= b_q;
    sum_z <= z_q;
  end

endmodule
