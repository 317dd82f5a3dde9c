// Normalize and threshold
module norm_threshold (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        sum_valid,
  input  logic [16:0] sum2,
  input  logic [17:0] sum4,
  input  logic [18:0] sum8,
  input  logic [19:0] sum16,
  input  logic [21:0] sum_b,
  input  logic [7:0]  sum_z,

  input  logic [19:0] mean   [4],
  input  logic [15:0] scale  [4],
  input  logic [15:0] thresh [4],
  input  logic [7:0]  tile_tag,

  output logic        entry_valid,
  output logic [55:0] entry
);

  typedef struct packed {
    logic [36:0] sum;
    logic [36:0] carry;
  } pair_t;

  function automatic pair_t compress3(input logic [36:0] a, input logic [36:0] b, input logic [36:0] c);
    pair_t result;
    result.sum   = a ^ b ^ c;
    result.carry = {(a[35:0] & b[35:0]) | (a[35:0] & c[35:0]) | (b[35:0] & c[35:0]), 1'b0};
    return result;
  endfunction

  logic [19:0] stage_sum [4];
  logic [3:0]  on_grid;

  logic        valid_1;
  logic [20:0] diff_1 [4];
  logic [3:0]  grid_1;
  logic [21:0] b_1;
  logic [7:0]  z_1;

  logic [16:0][36:0] row [4];
  logic [36:0] product_sum [4];
  logic [36:0] product_carry [4];

  logic        valid_2;
  logic [36:0] product_sum_2 [4];
  logic [36:0] product_carry_2 [4];
  logic [3:0]  grid_2;
  logic [21:0] b_2;
  logic [7:0]  z_2;

  logic [36:0] product [4];

  logic        valid_3;
  logic [24:0] shifted_3 [4];
  logic [3:0]  grid_3;
  logic [21:0] b_3;
  logic [7:0]  z_3;

  logic [3:0]  high;
  logic [3:0]  low;
  logic [15:0] score [4];
  logic [3:0]  passed;
  logic [3:0]  greater [4];
  logic [3:0]  beats [4];
  logic [3:0]  chosen;
  logic [15:0] best_score;
  logic [1:0]  best_stage;

  // Stage sums at a common width
  assign stage_sum[0] = {3'b0, sum2};
  assign stage_sum[1] = {2'b0, sum4};
  assign stage_sum[2] = {1'b0, sum8};
  assign stage_sum[3] = sum16;

  // Stage s needs b and z on multiples of 16/s
  assign on_grid[0] = (sum_b[2:0] == 3'b0) && (sum_z[2:0] == 3'b0);
  assign on_grid[1] = (sum_b[1:0] == 2'b0) && (sum_z[1:0] == 2'b0);
  assign on_grid[2] = !sum_b[0] && !sum_z[0];
  assign on_grid[3] = 1'b1;

  // Subtract the mean
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      diff_1[s] <= {1'b0, stage_sum[s]} - {1'b0, mean[s]};
    end
    grid_1 <= on_grid;
    b_1    <= sum_b;
    z_1    <= sum_z;
  end

  // Form the partial products without sign extension. Row j holds
  // scale[j] * diff, with its sign bit inverted in place, and one constant
  // row (2^36 + 2^20) makes up the sum of the removed sign weights modulo
  // 2^37, which is exactly the width of the signed product.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int j = 0; j < 16; j++) begin
        row[s][j] = 37'({~(scale[s][j] & diff_1[s][20]), diff_1[s][19:0] & {20{scale[s][j]}}}) << j;
      end
      row[s][16] = 37'h10_0010_0000;
    end
  end

  // Reduce the seventeen rows to carry-save form in six 3:2 levels
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      logic [16:0][36:0] level [7];
      int                count;
      for (int l = 1; l < 7; l++) begin
        level[l] = '0;
      end
      level[0] = row[s];
      count = 17;
      for (int l = 0; l < 6; l++) begin
        for (int g = 0; g < count / 3; g++) begin
          pair_t reduced;
          reduced = compress3(level[l][3*g], level[l][3*g+1], level[l][3*g+2]);
          level[l+1][2*g]   = reduced.sum;
          level[l+1][2*g+1] = reduced.carry;
        end
        for (int r = 0; r < count % 3; r++) begin
          level[l+1][2*(count/3)+r] = level[l][3*(count/3)+r];
        end
        count = 2 * (count / 3) + count % 3;
      end
      product_sum[s]   = level[6][0];
      product_carry[s] = level[6][1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      product_sum_2[s]   <= product_sum[s];
      product_carry_2[s] <= product_carry[s];
    end
    grid_2    <= grid_1;
    b_2       <= b_1;
    z_2       <= z_1;
  end

  // Resolve the product
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      product[s] = product_sum_2[s] + product_carry_2[s];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      shifted_3[s] <= product[s][36:12];
    end
    grid_3 <= grid_2;
    b_3    <= b_2;
    z_3    <= z_2;
  end

  // Saturate the scores
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      high[s]  = $signed(shifted_3[s]) >= 25'sd32767;
      low[s]   = $signed(shifted_3[s]) <= -25'sd32768;
      score[s] = high[s] ? 16'h7fff : low[s] ? 16'h8000 : shifted_3[s][15:0];
    end
  end

  // Threshold each stage on its grid. Compare the unsaturated value in
  // parallel with the clamp to save its depth. A clamped score passes
  // exactly when the raw value does and the threshold is below the top rail.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      passed[s] = grid_3[s] && ($signed(shifted_3[s]) > 25'($signed(thresh[s]))) && (thresh[s] != 16'h7fff);
    end
  end

  // Order the clamped scores from raw compares, each stage against every
  // larger one. Scores clamped at the low rail never pass, so only the high
  // rail can make a tie.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int t = 0; t < 4; t++) begin
        greater[s][t] = (s < t) && ($signed(shifted_3[s]) > $signed(shifted_3[t])) && !(high[s] && high[t]);
      end
    end
  end

  // Pick the best passing stage, the larger stage on equal scores
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int t = 0; t < 4; t++) begin
        if (t < s) begin
          beats[s][t] = !greater[t][s];
        end else if (t > s) begin
          beats[s][t] = greater[s][t];
        end else begin
          beats[s][t] = 1'b1;
        end
      end
    end
    for (int s = 0; s < 4; s++) begin
      chosen[s] = passed[s] && &(beats[s] | ~passed);
    end
    best_score = '0;
    best_stage = '0;
    for (int s = 0; s < 4; s++) begin
      best_score = best_score | (chosen[s] ? score[s] : 16'b0);
      best_stage = best_stage | (chosen[s] ? 2'(s) : 2'b0);
    end
  end

  // Register the entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= valid_3 && |passed;
    end
  end

  always_ff @(posedge clk) begin
    entry <= {best_score, best_stage, tile_tag, b_3, z_3};
  end

endmodule
