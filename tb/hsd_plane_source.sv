// Plane stream source
module hsd_plane_source
  import hsd_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bist_running,
  output logic [255:0] tdata,
  output logic         tvalid,
  input  logic         tready,
  output logic         tlast,
  output logic [2:0]   tdest,
  output logic         tuser
);

  beat_t       beat_queue [$];
  int          gap_percent = 0;
  bit          scramble_dest = 0;
  int unsigned header_seed = 32'h1234;

  bit          packet_open = 0;
  int          open_slice = 0;
  int          beat_index = 0;
  longint      beats_accepted = 0;
  longint      beats_discarded = 0;
  longint      tiles_loaded = 0;
  longint      first_beat_cycle = -1;
  longint      last_tlast_cycle = 0;
  int          reset_edges = 0;

  initial begin
    tvalid = 1'b0;
    tdata = '0;
    tlast = 1'b0;
    tdest = '0;
    tuser = 1'b0;
  end

  // Queue a header beat with noise in its ignored bits
  function automatic void push_header(int slice, int b0, int tag, bit last);
    beat_t beat;
    header_seed = hash3(header_seed, b0, tag);
    beat.data = {hash3(header_seed, 1, 0), hash3(header_seed, 2, 0), hash3(header_seed, 3, 0),
                 hash3(header_seed, 4, 0), hash3(header_seed, 5, 0), hash3(header_seed, 6, 0),
                 hash3(header_seed, 7, 0), hash3(header_seed, 8, 0)};
    beat.data[21:0] = 22'(b0);
    beat.data[31:24] = 8'(tag);
    beat.last = last;
    beat.user = 1'b1;
    beat.dest = 3'(slice);
    beat_queue.push_back(beat);
  endfunction

  // Queue one data beat from the tile buffer
  function automatic void push_data(int index, bit last);
    beat_t beat;
    for (int k = 0; k < 16; k++) begin
      beat.data[16 * k +: 16] = tile_buffer[(16 * index + k) % TILE_POWERS];
    end
    beat.last = last;
    beat.user = 1'b0;
    beat.dest = scramble_dest ? 3'(hash3(header_seed, index, 9)) : 3'd0;
    beat_queue.push_back(beat);
  endfunction

  // Queue the tile buffer as one packet
  function automatic void push_tile(int slice, int b0, int tag);
    int beats = (tile_length + 15) / 16;
    push_header(slice, b0, tag, beats == 0);
    for (int j = 0; j < beats; j++) begin
      push_data(j, j == beats - 1);
    end
  endfunction

  function automatic void push_raw(logic [255:0] data, bit last, bit user, int dest);
    beat_t beat;
    beat.data = data;
    beat.last = last;
    beat.user = user;
    beat.dest = 3'(dest);
    beat_queue.push_back(beat);
  endfunction

  function automatic bit idle();
    return beat_queue.size() == 0 && !tvalid;
  endfunction

  function automatic void reset_state();
    packet_open = 0;
  endfunction

  // Mirror an accepted beat into the scoreboard
  function automatic void accept(beat_t beat);
    beats_accepted++;
    if (first_beat_cycle < 0) begin
      first_beat_cycle = cycle;
    end
    if (beat.user) begin
      if (packet_open) begin
        for (int p = 0; p < 16 * beat_index && p < TILE_POWERS; p++) begin
          power_known[open_slice][p] = 0;
        end
      end
      packet_open = 0;
      slice_ready[beat.dest] = 0;
      slice_b0[beat.dest] = beat.data[21:0];
      slice_tag[beat.dest] = beat.data[31:24];
      if (beat.last) begin
        slice_ready[beat.dest] = 1;
        tiles_loaded++;
        last_tlast_cycle = cycle;
      end else begin
        packet_open = 1;
        open_slice = int'(beat.dest);
        beat_index = 0;
      end
    end else if (packet_open) begin
      if (beat_index < TILE_BEATS) begin
        for (int k = 0; k < 16; k++) begin
          bank_power[open_slice][16 * beat_index + k] = beat.data[16 * k +: 16];
          power_known[open_slice][16 * beat_index + k] = 1;
        end
        expected_writes += 4;
      end
      beat_index++;
      if (beat.last) begin
        packet_open = 0;
        slice_ready[open_slice] = 1;
        tiles_loaded++;
        last_tlast_cycle = cycle;
      end
    end else begin
      beats_discarded++;
    end
  endfunction

  // Drive the stream
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_edges <= reset_edges + 1;
      if (reset_edges >= 1 && tready !== 1'b0) begin
        fail("s_axis_plane_tready is high during rst_n");
      end
    end else begin
      reset_edges <= 0;
      if (bist_running && tready !== 1'b0) begin
        fail("s_axis_plane_tready is high while BIST runs");
      end
      if (tvalid && tready === 1'b1) begin
        accept({tdata, tlast, tuser, tdest});
      end
    end
    if (!tvalid || (rst_n && tready === 1'b1)) begin
      if (beat_queue.size() > 0 && !(gap_percent > 0 && $urandom_range(99) < gap_percent)) begin
        beat_t beat;
        beat = beat_queue.pop_front();
        tdata <= beat.data;
        tlast <= beat.last;
        tuser <= beat.user;
        tdest <= beat.dest;
        tvalid <= 1'b1;
      end else begin
        tvalid <= 1'b0;
        tdata <= {8{$urandom()}};
      end
    end
  end

endmodule
