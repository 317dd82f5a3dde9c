// Core register file
module core_regs (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            write_active,
  input  logic            write_request,
  input  logic [11:2]     write_address,
  input  logic [31:0]     write_data,
  output logic            write_ack,
  output logic            write_error,

  input  logic            read_request,
  input  logic [11:2]     read_address,
  output logic            read_ack,
  output logic            read_error,
  output logic [31:0]     read_data,

  input  logic [7:0]      ready,
  input  logic [7:0]      busy,
  input  logic [3:0]      queue_count,
  input  logic            bist_active,
  input  logic            bist_done,
  input  logic            trailer_sent,

  input  logic [7:0]      perf_gather,
  input  logic [7:0]      perf_cand,
  input  logic [7:0][3:0] perf_access,

  output logic            pass_start,
  output logic [7:0]      pass_mask,
  output logic [7:0]      pass_tag,

  output logic            cfg_valid,
  output logic [5:0]      cfg_addr,
  output logic [31:0]     cfg_data
);

  // Must match the default LANES of hsd_slice, which the top never overrides
  localparam logic [3:0] SLICE_LANES = 4'd8;
  localparam logic [3:0] SLICES      = 4'd8;
  localparam logic [31:0] ID_VALUE   = 32'h4853_0100;

  localparam logic [9:0] WORD_ID         = 10'h000;
  localparam logic [9:0] WORD_STATUS     = 10'h001;
  localparam logic [9:0] WORD_PASS_START = 10'h002;
  localparam logic [9:0] WORD_PASS_COUNT = 10'h003;
  localparam logic [9:0] WORD_CAPS       = 10'h004;
  localparam logic [9:0] WORD_GEOMETRY   = 10'h008;
  localparam logic [9:0] WORD_PERF_CLEAR = 10'h044;

  logic            write_active_q;
  logic            write_request_q;
  logic [9:0]      write_word;
  logic [31:0]     write_data_q;
  logic            read_request_q;
  logic [9:0]      read_word;

  logic            write_pending;
  logic            search_hit;
  logic [31:0]     search_mask;
  logic [31:0]     search_value;
  logic            write_fail;
  logic            write_hold;
  logic            write_execute;
  logic            write_apply;

  logic            read_pending;
  logic            read_stage;
  logic [31:0]     read_value;
  logic            read_carry;
  logic [31:0]     read_select;
  logic            read_select_carry;

  logic [6:0]      geometry_nb;
  logic [5:0]      geometry_nz;
  logic [15:0][12:0] seg_base;
  logic [15:0][7:0]  seg_pitch;
  logic [3:0][19:0]  mean;
  logic [3:0][15:0]  scale;
  logic [3:0][15:0]  thresh;

  logic [15:0]     pass_count;

  logic [3:0][1:0] gather_pair;
  logic [3:0][1:0] cand_pair;
  logic [3:0][4:0] access_pair;
  logic [3:0][6:0] increment;
  logic [3:0][15:0] count_low;
  logic [3:0][15:0] count_high;
  logic [3:0]      count_carry;
  logic            perf_clear;

  // Capture requests from the AXI4-Lite side
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_active_q <= 1'b0;
    end else begin
      write_active_q <= write_active;
    end
  end

  always_ff @(posedge clk) begin
    write_request_q <= write_request;
    write_word      <= write_address;
    write_data_q    <= write_data;
    read_request_q  <= read_request;
    read_word       <= read_address;
  end

  // Decode search registers and their field widths
  always_comb begin
    search_hit  = 1'b0;
    search_mask = 32'h0000_0000;
    if (write_word[9:6] == 4'h0) begin
      if (write_word[5:0] == WORD_GEOMETRY[5:0]) begin
        search_hit  = 1'b1;
        search_mask = 32'h0000_3F7F;
      end else if (write_word[5:4] == 2'd1) begin
        search_hit  = 1'b1;
        search_mask = 32'h0000_1FFF;
      end else if (write_word[5:4] == 2'd2) begin
        search_hit  = 1'b1;
        search_mask = 32'h0000_00FF;
      end else if (write_word[5:2] == 4'hC) begin
        search_hit  = 1'b1;
        search_mask = 32'h000F_FFFF;
      end else if (write_word[5:2] == 4'hD || write_word[5:2] == 4'hE) begin
        search_hit  = 1'b1;
        search_mask = 32'h0000_FFFF;
      end
    end
  end

  assign search_value = write_data_q & search_mask;

  // Qualify a write with the active flag as well as the toggles. A reset of
  // the AXI4-Lite side can leave the toggles apart, and a held pass start
  // must not run again once the slice frees up.
  assign write_pending = write_active_q & (write_request_q != write_ack);

  // Refuse search writes during a pass and pass starts during BIST. Hold a
  // pass start while a named slice is busy or eight passes are queued.
  assign write_fail    = (search_hit & |busy) | (write_word == WORD_PASS_START & bist_active);
  assign write_hold    = write_word == WORD_PASS_START & ~bist_active
                       & (|(write_data_q[7:0] & busy) | queue_count[3]);
  assign write_execute = write_pending & ~write_hold;
  assign write_apply   = write_execute & ~write_fail;

  // Answer every request with SLVERR while in reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ack   <= write_request_q;
      write_error <= 1'b1;
    end else if (write_execute) begin
      write_ack   <= ~write_ack;
      write_error <= write_fail;
    end
  end

  // Register copy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      geometry_nb <= '0;
      geometry_nz <= '0;
      seg_base    <= '0;
      seg_pitch   <= '0;
      mean        <= '0;
      scale       <= '0;
      thresh      <= '0;
    end else if (write_apply && search_hit) begin
      if (write_word[5:0] == WORD_GEOMETRY[5:0]) begin
        geometry_nb <= search_value[6:0];
        geometry_nz <= search_value[13:8];
      end
      if (write_word[5:4] == 2'd1) begin
        seg_base[write_word[3:0]] <= search_value[12:0];
      end
      if (write_word[5:4] == 2'd2) begin
        seg_pitch[write_word[3:0]] <= search_value[7:0];
      end
      if (write_word[5:2] == 4'hC) begin
        mean[write_word[1:0]] <= search_value[19:0];
      end
      if (write_word[5:2] == 4'hD) begin
        scale[write_word[1:0]] <= search_value[15:0];
      end
      if (write_word[5:2] == 4'hE) begin
        thresh[write_word[1:0]] <= search_value[15:0];
      end
    end
  end

  // Configuration bus to the slices
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= write_apply & search_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (write_apply && search_hit) begin
      cfg_addr <= write_word[5:0];
      cfg_data <= search_value;
    end
  end

  // Pass start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_start <= 1'b0;
      pass_mask  <= 8'h00;
      pass_tag   <= 8'h00;
    end else begin
      pass_start <= write_apply & write_word == WORD_PASS_START;
      if (write_apply && write_word == WORD_PASS_START) begin
        pass_mask <= write_data_q[7:0];
        pass_tag  <= write_data_q[15:8];
      end
    end
  end

  assign perf_clear = write_apply & write_word == WORD_PERF_CLEAR;

  // Trailers sent
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_count <= 16'd0;
    end else if (trailer_sent) begin
      pass_count <= pass_count + 16'd1;
    end
  end

  // Sum activity over the columns, then over the die
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gather_pair <= '0;
      cand_pair   <= '0;
      access_pair <= '0;
      increment   <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        gather_pair[c] <= {1'b0, perf_gather[c]} + {1'b0, perf_gather[c+4]};
        cand_pair[c]   <= {1'b0, perf_cand[c]} + {1'b0, perf_cand[c+4]};
        access_pair[c] <= {1'b0, perf_access[c]} + {1'b0, perf_access[c+4]};
      end
      increment[0] <= 7'd1;
      increment[1] <= ({5'd0, gather_pair[0]} + {5'd0, gather_pair[1]})
                    + ({5'd0, gather_pair[2]} + {5'd0, gather_pair[3]});
      increment[2] <= ({5'd0, cand_pair[0]} + {5'd0, cand_pair[1]})
                    + ({5'd0, cand_pair[2]} + {5'd0, cand_pair[3]});
      increment[3] <= ({2'd0, access_pair[0]} + {2'd0, access_pair[1]})
                    + ({2'd0, access_pair[2]} + {2'd0, access_pair[3]});
    end
  end

  // Split each counter into halves with a registered carry to keep the
  // add short. A read adds the pending carry back into the upper half.
  always_ff @(posedge clk) begin
    if (!rst_n || perf_clear) begin
      count_low   <= '0;
      count_high  <= '0;
      count_carry <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        {count_carry[i], count_low[i]} <= {1'b0, count_low[i]} + {10'd0, increment[i]};
        count_high[i] <= count_high[i] + {15'd0, count_carry[i]};
      end
    end
  end

  // Select the read word
  always_comb begin
    read_select       = 32'h0000_0000;
    read_select_carry = 1'b0;
    if (read_word[9:6] == 4'h0) begin
      case (read_word[5:0])
        WORD_ID[5:0]:         read_select = ID_VALUE;
        WORD_STATUS[5:0]:     read_select = {6'd0, bist_done, bist_active & ~bist_done, 4'd0,
                                             queue_count, busy, ready};
        WORD_PASS_COUNT[5:0]: read_select = {16'd0, pass_count};
        WORD_CAPS[5:0]:       read_select = {20'd0, SLICES, 4'd0, SLICE_LANES};
        WORD_GEOMETRY[5:0]:   read_select = {18'd0, geometry_nz, 1'b0, geometry_nb};
        default: begin
          if (read_word[5:4] == 2'd1) begin
            read_select = {19'd0, seg_base[read_word[3:0]]};
          end else if (read_word[5:4] == 2'd2) begin
            read_select = {24'd0, seg_pitch[read_word[3:0]]};
          end else if (read_word[5:2] == 4'hC) begin
            read_select = {12'd0, mean[read_word[1:0]]};
          end else if (read_word[5:2] == 4'hD) begin
            read_select = {16'd0, scale[read_word[1:0]]};
          end else if (read_word[5:2] == 4'hE) begin
            read_select = {16'd0, thresh[read_word[1:0]]};
          end
        end
      endcase
    end else if (read_word[9:2] == 8'h10) begin
      read_select       = {count_high[read_word[1:0]], count_low[read_word[1:0]]};
      read_select_carry = count_carry[read_word[1:0]];
    end
  end

  // Read in two steps: select, then correct the upper half and answer
  assign read_pending = read_request_q != read_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_stage <= 1'b0;
    end else begin
      read_stage <= read_pending & ~read_stage;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending && !read_stage) begin
      read_value <= read_select;
      read_carry <= read_select_carry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ack   <= read_request_q;
      read_error <= 1'b1;
      read_data  <= 32'd0;
    end else if (read_stage) begin
      read_ack   <= ~read_ack;
      read_error <= 1'b0;
      read_data  <= {read_value[31:16] + {15'd0, read_carry}, read_value[15:0]};
    end
  end

endmodule
