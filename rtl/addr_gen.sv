// Candidate address generator
module addr_gen #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   load_valid,
  input  logic                   load_first,
  input  logic                   load_last,
  input  logic [255:0]           load_data,

  input  logic                   cfg_valid,
  input  logic [5:0]             cfg_addr,
  input  logic [19:0]            cfg_data,

  input  logic                   start,
  input  logic                   retire,

  output logic                   load_active,
  output logic                   write_valid,
  output logic                   write_upper,
  output logic [7:0]             write_addr,
  output logic [255:0]           write_data,

  output logic [LANES-1:0]       req_valid,
  input  logic [LANES-1:0]       req_ready,
  output logic [LANES-1:0][10:0] req_word,
  output logic [LANES-1:0][1:0]  req_offset,
  output logic [LANES-1:0][1:0]  req_harmonic,
  output logic [LANES-1:0]       req_last,
  output logic [LANES-1:0][1:0]  req_slot,
  output logic                   issue_done,

  output logic [21:0]            cand_b,
  output logic [7:0]             cand_z,
  output logic                   cand_final,

  output logic [7:0]             tile_tag,
  output logic [3:0][19:0]       mean,
  output logic [3:0][15:0]       scale,
  output logic [3:0][15:0]       thresh
);

  logic [6:0]        nb;
  logic [5:0]        nz;
  logic [15:0][12:0] seg_base;
  logic [15:0][7:0]  seg_pitch;
  logic [21:0]       b0;
  logic [9:0]        beat_count;
  logic [6:0]        nb_last;
  logic [LANES-1:0]  lane_active;
  logic [21:0]       retire_b;
  logic [6:0]        retire_count;
  logic [6:0]        retire_row;
  logic              empty_pass;

  // Search registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nb        <= '0;
      nz        <= '0;
      seg_base  <= '0;
      seg_pitch <= '0;
      mean      <= '0;
      scale     <= '0;
      thresh    <= '0;
    end else if (cfg_valid) begin
      if (cfg_addr == 6'd8) begin
        nb <= cfg_data[6:0];
        nz <= cfg_data[13:8];
      end
      if (cfg_addr[5:4] == 2'b01) begin
        seg_base[cfg_addr[3:0]] <= cfg_data[12:0];
      end
      if (cfg_addr[5:4] == 2'b10) begin
        seg_pitch[cfg_addr[3:0]] <= cfg_data[7:0];
      end
      if (cfg_addr[5:2] == 4'b1100) begin
        mean[cfg_addr[1:0]] <= cfg_data[19:0];
      end
      if (cfg_addr[5:2] == 4'b1101) begin
        scale[cfg_addr[1:0]] <= cfg_data[15:0];
      end
      if (cfg_addr[5:2] == 4'b1110) begin
        thresh[cfg_addr[1:0]] <= cfg_data[15:0];
      end
    end
  end

  // Tile header and beat count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_active <= 1'b0;
      beat_count  <= '0;
      write_valid <= 1'b0;
      b0          <= '0;
      tile_tag    <= '0;
    end else begin
      write_valid <= load_valid & ~load_first & load_active & ~beat_count[9];
      if (load_valid & load_first) begin
        b0          <= load_data[21:0];
        tile_tag    <= load_data[31:24];
        beat_count  <= '0;
        load_active <= ~load_last;
      end else if (load_valid & load_active) begin
        if (!beat_count[9]) begin
          beat_count <= beat_count + 10'd1;
        end
        if (load_last) begin
          load_active <= 1'b0;
        end
      end else if (start) begin
        load_active <= 1'b0;
      end
    end
  end

  // Beat j fills words 4j to 4j+3, which are banks 0-3 or 4-7 at address j/2
  always_ff @(posedge clk) begin
    write_upper <= beat_count[0];
    write_addr  <= beat_count[8:1];
    write_data  <= load_data;
  end

  // Last bin index of a row
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nb_last <= '0;
    end else if (start) begin
      nb_last <= nb - 7'd1;
    end
  end

  // Request lanes
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    localparam int COUNT = (15 - l) / LANES + 1;

    logic                   active;
    logic [1:0]             harmonic;
    logic [2:0]             ahead;
    logic [1:0]             slot;
    logic [6:0]             bin_count;
    logic [6:0]             row;
    logic                   row_end;
    logic                   last;
    logic                   take;
    logic [COUNT-1:0][12:0] positions;
    logic [12:0]            selected;

    assign lane_active[l] = active;
    assign row_end        = bin_count == nb_last;
    assign last           = harmonic == 2'(COUNT - 1);
    assign take           = req_valid[l] & req_ready[l];

    // Select the next harmonic
    always_comb begin
      selected = '0;
      for (int k = 0; k < COUNT; k++) begin
        if (harmonic == 2'(k)) begin
          selected = positions[k];
        end
      end
    end

    // Hold each lane within four candidates of the oldest incomplete one
    assign req_valid[l]    = active & ~ahead[2];
    assign req_word[l]     = selected[12:2];
    assign req_offset[l]   = selected[1:0];
    assign req_harmonic[l] = harmonic;
    assign req_last[l]     = last;
    assign req_slot[l]     = slot;

    // Walk b inner and z outer
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        active    <= 1'b0;
        harmonic  <= '0;
        ahead     <= '0;
        slot      <= '0;
        bin_count <= '0;
        row       <= '0;
      end else if (start) begin
        active    <= |nb;
        harmonic  <= '0;
        ahead     <= '0;
        slot      <= '0;
        bin_count <= '0;
        row       <= 7'd0 - {1'b0, nz};
      end else begin
        ahead <= ahead + {2'b00, take & last} - {2'b00, retire};
        if (take) begin
          harmonic <= last ? 2'd0 : harmonic + 2'd1;
        end
        if (take & last) begin
          slot <= slot + 2'd1;
          if (row_end) begin
            bin_count <= '0;
            row       <= row + 7'd1;
            if (row == {1'b0, nz}) begin
              active <= 1'b0;
            end
          end else begin
            bin_count <= bin_count + 7'd1;
          end
        end
      end
    end

    // Harmonic position units
    for (genvar k = 0; k < COUNT; k++) begin : g_harmonic
      localparam int H = l + 1 + k * LANES;

      logic [12:0] position;
      logic [12:0] row_start;
      logic [12:0] row_base;
      logic [12:0] row_next;
      logic [3:0]  bin_phase;
      logic [3:0]  row_phase;
      logic [3:0]  bin_product;
      logic [3:0]  row_product;
      logic [3:0]  bin_origin;
      logic [3:0]  row_origin;
      logic [4:0]  bin_sum;
      logic [4:0]  row_sum;
      logic        advance;

      assign positions[k] = position;
      assign advance      = take & (harmonic == 2'(k));

      // Fractions of h*b0/16 and h*NZ/16, offset by a half for rounding
      assign bin_product = b0[3:0] * 4'(H % 16);
      assign row_product = nz[3:0] * 4'(H % 16);
      assign bin_origin  = bin_product + 4'd8;
      assign row_origin  = row_product + 4'd8;

      // Step the bin by h/16 and the row by h/16 away from zero
      assign bin_sum = {1'b0, bin_phase} + 5'(H);
      assign row_sum = row[6] ? {1'b0, row_phase} - 5'(H) : {1'b0, row_phase} + 5'(H);

      // Precompute the next row start. A harmonic is visited at most every
      // second cycle because every lane owns at least two, so row_next is
      // always up to date when it is used.
      assign row_base = start ? seg_base[H-1] : row_start;

      always_ff @(posedge clk) begin
        row_next <= row_base + {5'd0, seg_pitch[H-1]};
      end

      always_ff @(posedge clk) begin
        if (start) begin
          position  <= seg_base[H-1];
          row_start <= seg_base[H-1];
          bin_phase <= bin_origin;
          row_phase <= row_origin;
        end else if (advance & row_end) begin
          bin_phase <= bin_origin;
          row_phase <= row_sum[3:0];
          if (row_sum[4]) begin
            row_start <= row_next;
            position  <= row_next;
          end else begin
            position  <= row_start;
          end
        end else if (advance) begin
          bin_phase <= bin_sum[3:0];
          position  <= position + {12'd0, bin_sum[4]};
        end
      end
    end
  end

  assign issue_done = ~|lane_active;

  // Name each candidate as it leaves the crossbar
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_b     <= '0;
      retire_count <= '0;
      retire_row   <= '0;
      cand_final   <= 1'b0;
      empty_pass   <= 1'b0;
    end else if (start) begin
      retire_b     <= b0;
      retire_count <= '0;
      retire_row   <= 7'd0 - {1'b0, nz};
      cand_final   <= 1'b0;
      empty_pass   <= ~|nb;
    end else begin
      empty_pass <= 1'b0;
      cand_final <= empty_pass | (retire & (retire_count == nb_last) & (retire_row == {1'b0, nz}));
      if (retire & (retire_count == nb_last)) begin
        retire_b     <= b0;
        retire_count <= '0;
        retire_row   <= retire_row + 7'd1;
      end else if (retire) begin
        retire_b     <= retire_b + 22'd1;
        retire_count <= retire_count + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (retire) begin
      cand_b <= retire_b;
      cand_z <= {retire_row[6], retire_row};
    end
  end

endmodule
