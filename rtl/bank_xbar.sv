// Lane-to-bank crossbar
module bank_xbar #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   start,

  input  logic [LANES-1:0]       req_valid,
  output logic [LANES-1:0]       req_ready,
  input  logic [LANES-1:0][10:0] req_word,
  input  logic [LANES-1:0][1:0]  req_offset,
  input  logic [LANES-1:0][1:0]  req_harmonic,
  input  logic [LANES-1:0]       req_last,
  input  logic [LANES-1:0][1:0]  req_slot,
  output logic                   retire,
  output logic                   lanes_idle,

  input  logic                   write_valid,
  input  logic                   write_upper,
  input  logic [7:0]             write_addr,
  input  logic [255:0]           write_data,

  output logic [7:0]             bank_ce,
  output logic [7:0]             bank_we,
  output logic [7:0][7:0]        bank_addr,
  output logic [7:0][63:0]       bank_wdata,
  input  logic [7:0][63:0]       bank_rdata,

  output logic                   cand_valid,
  output logic [15:0][15:0]      cand_power
);

  typedef struct packed {
    logic       hit;
    logic [2:0] bank;
    logic [7:0] addr;
    logic [1:0] offset;
    logic [1:0] harmonic;
    logic       last;
    logic [1:0] slot;
  } request_t;

  logic [LANES-1:0][7:0]       head_bank;
  logic [LANES-1:0][3:0]       head_age;
  logic [LANES-1:0][7:0]       head_addr;
  logic [LANES-1:0]            lane_empty;
  logic [LANES-1:0]            granted;
  logic [LANES-1:0][3:0]       lane_ready_next;
  logic [LANES-1:0][LANES-1:0] contend;
  logic [3:0]                  oldest;
  logic [1:0]                  oldest_index;
  logic [3:0]                  oldest_next;
  logic [1:0]                  oldest_index_next;
  logic                        complete_next;
  logic [15:0][15:0]           retire_power;

  // Oldest candidate after this cycle's retirement
  assign oldest_next       = retire ? {oldest[2:0], oldest[3]} : oldest;
  assign oldest_index_next = oldest_index + {1'b0, retire};

  // Lanes
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    localparam int COUNT = (15 - l) / LANES + 1;

    request_t [1:0]              ring;
    request_t                    incoming;
    logic                        read_pointer;
    logic                        write_pointer;
    logic [1:0]                  count;
    logic                        upcoming_valid;
    logic                        upcoming_hit;
    logic [2:0]                  upcoming_bank;
    logic [1:0]                  upcoming_slot;
    logic [1:0]                  upcoming_age;
    logic                        head_wait;
    logic [7:0]                  bank_reg;
    logic [3:0]                  age_reg;
    logic [COUNT-1:0][10:0]      tag;
    logic [COUNT-1:0]            tag_valid;
    logic                        reuse;
    logic                        take;
    logic                        done;
    logic                        advance;

    logic                        read_valid;
    logic                        read_hit;
    logic [7:0]                  read_bank;
    logic [1:0]                  read_offset;
    logic [1:0]                  read_harmonic;
    logic                        read_last;
    logic [1:0]                  read_slot;
    logic [63:0]                 fetched;
    logic [63:0]                 stored;
    logic [63:0]                 word;
    logic [15:0]                 power;
    logic [COUNT-1:0][63:0]      word_reg;
    logic [3:0][COUNT-1:0][15:0] part;
    logic [3:0]                  ready;

    assign take          = req_valid[l] & req_ready[l];
    assign req_ready[l]  = ~count[1];
    assign lane_empty[l] = count == 2'd0;
    assign head_bank[l]  = bank_reg;
    assign head_age[l]   = age_reg;
    assign head_addr[l]  = ring[read_pointer].addr;

    // Reuse the word last requested for this harmonic. The tag is updated
    // when the request is queued, not when its data returns. A lane
    // completes in order, so a reuse behind a fetch that is still queued or
    // in flight reads the word register only after that fetch has filled it.
    always_comb begin
      reuse = 1'b0;
      for (int k = 0; k < COUNT; k++) begin
        if (req_harmonic[l] == 2'(k)) begin
          reuse = tag_valid[k] & (tag[k] == req_word[l]);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || start) begin
        tag_valid <= '0;
      end else begin
        for (int k = 0; k < COUNT; k++) begin
          if (take && req_harmonic[l] == 2'(k)) begin
            tag_valid[k] <= 1'b1;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int k = 0; k < COUNT; k++) begin
        if (take && req_harmonic[l] == 2'(k)) begin
          tag[k] <= req_word[l];
        end
      end
    end

    always_comb begin
      incoming.hit      = reuse;
      incoming.bank     = req_word[l][2:0];
      incoming.addr     = req_word[l][10:3];
      incoming.offset   = req_offset[l];
      incoming.harmonic = req_harmonic[l];
      incoming.last     = req_last[l];
      incoming.slot     = req_slot[l];
    end

    // Queue requests in a two-entry ring. The next head bypasses an empty
    // ring, so two entries sustain one request a cycle with a registered
    // ready.
    always_ff @(posedge clk) begin
      if (take) begin
        ring[write_pointer] <= incoming;
      end
    end

    // Prepare the next head before the grant is known
    assign upcoming_valid = count[1] | take;
    assign upcoming_hit   = count[1] ? ring[~read_pointer].hit : incoming.hit;
    assign upcoming_bank  = count[1] ? ring[~read_pointer].bank : incoming.bank;
    assign upcoming_slot  = count[1] ? ring[~read_pointer].slot : incoming.slot;
    assign upcoming_age   = upcoming_slot - oldest_index_next;

    // Only these few registers wait for the grant. The bank and the age are
    // one-hot so that the arbiters need no decoding.
    assign done    = ~head_wait | granted[l];
    assign advance = (count != 2'd0) & done;

    always_ff @(posedge clk) begin
      if (!rst_n || start) begin
        head_wait     <= 1'b0;
        bank_reg      <= '0;
        age_reg       <= '0;
        read_pointer  <= 1'b0;
        write_pointer <= 1'b0;
        count         <= '0;
        read_valid    <= 1'b0;
      end else begin
        if (done) begin
          head_wait <= upcoming_valid & ~upcoming_hit;
          bank_reg  <= (upcoming_valid & ~upcoming_hit) ? 8'd1 << upcoming_bank : 8'd0;
          age_reg   <= 4'd1 << upcoming_age;
        end else if (retire) begin
          age_reg <= age_reg >> 1;
        end
        if (take) begin
          write_pointer <= ~write_pointer;
        end
        if (advance) begin
          read_pointer <= ~read_pointer;
        end
        count      <= count + {1'b0, take} - {1'b0, advance};
        read_valid <= advance;
      end
    end

    // Read stage
    always_ff @(posedge clk) begin
      read_hit      <= ring[read_pointer].hit;
      read_bank     <= bank_reg;
      read_offset   <= ring[read_pointer].offset;
      read_harmonic <= ring[read_pointer].harmonic;
      read_last     <= ring[read_pointer].last;
      read_slot     <= ring[read_pointer].slot;
    end

    // Return path from the granted bank
    always_comb begin
      fetched = '0;
      for (int k = 0; k < 8; k++) begin
        fetched = fetched | (bank_rdata[k] & {64{read_bank[k]}});
      end
    end

    always_comb begin
      stored = '0;
      for (int k = 0; k < COUNT; k++) begin
        if (read_harmonic == 2'(k)) begin
          stored = word_reg[k];
        end
      end
    end

    assign word = read_hit ? stored : fetched;

    always_comb begin
      case (read_offset)
        2'd0:    power = word[15:0];
        2'd1:    power = word[31:16];
        2'd2:    power = word[47:32];
        default: power = word[63:48];
      endcase
    end

    always_ff @(posedge clk) begin
      for (int k = 0; k < COUNT; k++) begin
        if (read_valid && !read_hit && read_harmonic == 2'(k)) begin
          word_reg[k] <= fetched;
        end
      end
    end

    // Reassembly, this lane's harmonics of four candidates
    always_ff @(posedge clk) begin
      for (int s = 0; s < 4; s++) begin
        for (int k = 0; k < COUNT; k++) begin
          if (read_valid && read_slot == 2'(s) && read_harmonic == 2'(k)) begin
            part[s][k] <= power;
          end
        end
      end
    end

    always_comb begin
      for (int s = 0; s < 4; s++) begin
        lane_ready_next[l][s] = (ready[s] & ~(retire & oldest[s])) | (read_valid & read_last & (read_slot == 2'(s)));
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || start) begin
        ready <= '0;
      end else begin
        ready <= lane_ready_next[l];
      end
    end

    for (genvar k = 0; k < COUNT; k++) begin : g_part
      localparam int H = l + 1 + k * LANES;

      assign retire_power[H-1] = ({16{oldest[0]}} & part[0][k])
                               | ({16{oldest[1]}} & part[1][k])
                               | ({16{oldest[2]}} & part[2][k])
                               | ({16{oldest[3]}} & part[3][k]);
    end
  end

  // Arbitrate per lane rather than per bank. A lane is granted unless
  // another lane at the same bank holds an older candidate, or the same
  // candidate age from a lower lane. This keeps the loop from the head
  // registers back to themselves at about seven gate levels.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [3:0] age_above;
      logic [3:0] age_from;
      logic       shared;
      logic       wins;
      for (int a = 0; a < 4; a++) begin
        age_above[a] = |(head_age[l] >> (a + 1));
        age_from[a]  = |(head_age[l] >> a);
      end
      contend[l] = '0;
      for (int m = 0; m < LANES; m++) begin
        if (m != l) begin
          shared        = |(head_bank[m] & head_bank[l]);
          wins          = (m < l) ? |(head_age[m] & age_from) : |(head_age[m] & age_above);
          contend[l][m] = shared & wins;
        end
      end
      granted[l] = ~|contend[l];
    end
  end

  // Bank inputs
  for (genvar k = 0; k < 8; k++) begin : g_bank
    localparam logic UPPER = k >= 4;

    logic [LANES-1:0] request;
    logic [LANES-1:0] grant;
    logic [7:0]       addr;
    logic             write_here;

    always_comb begin
      addr = '0;
      for (int l = 0; l < LANES; l++) begin
        request[l] = head_bank[l][k];
        grant[l]   = head_bank[l][k] & granted[l];
        addr       = addr | (head_addr[l] & {8{grant[l]}});
      end
    end

    // Tile writes and gathers never overlap, so their bank inputs are merged
    assign write_here    = write_valid & (write_upper == UPPER);
    assign bank_ce[k]    = |request | write_here;
    assign bank_we[k]    = write_here;
    assign bank_addr[k]  = addr | (write_addr & {8{write_valid}});
    assign bank_wdata[k] = write_data[64*(k%4) +: 64];
  end

  assign lanes_idle = &lane_empty;

  // Decide one cycle ahead whether the oldest candidate is complete, so that
  // retire leaves a flip-flop and reaches its many loads early
  always_comb begin
    complete_next = 1'b1;
    for (int l = 0; l < LANES; l++) begin
      complete_next = complete_next & |(lane_ready_next[l] & oldest_next);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      oldest       <= 4'b0001;
      oldest_index <= '0;
      retire       <= 1'b0;
      cand_valid   <= 1'b0;
    end else begin
      oldest       <= oldest_next;
      oldest_index <= oldest_index_next;
      retire       <= complete_next;
      cand_valid   <= retire;
    end
  end

  // Load the output on every cycle to save the enable multiplexers. It is
  // only used with cand_valid.
  always_ff @(posedge clk) begin
    cand_power <= retire_power;
  end

endmodule
