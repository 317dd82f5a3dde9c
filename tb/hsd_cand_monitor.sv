// Candidate stream checker
module hsd_cand_monitor
  import hsd_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] tdata,
  input  logic        tvalid,
  output logic        tready,
  input  logic        tlast
);

  int          ready_percent = 100;
  bit          ready_hold = 0;
  bit          trailer_hold = 0;
  logic        ready_draw = 1'b0;
  int          record_index = 0;
  bit          stall_pending = 0;
  logic [64:0] stall_beat;
  int          reset_edges = 0;

  // Per ended pass, in order
  longint      first_record_cycles [$];
  longint      trailer_cycles [$];
  logic [7:0]  ended_members [$];
  longint      pass_first_record = -1;

  // Records of aborted passes accepted since the mark
  bit          abort_mark = 0;
  int          records_after_mark = 0;

  // Beats expected from a model case file
  logic [67:0] file_beats [512];
  bit          file_check = 0;
  int          file_index = 0;

  // Drop ready on a trailer without a register, since a registered ready would let the first trailer through
  assign tready = ready_draw && !(trailer_hold && tlast === 1'b1);

  task automatic load_expected(string path);
    for (int i = 0; i < 512; i++) begin
      file_beats[i] = 'x;
    end
    $readmemh(path, file_beats);
    file_check = 1;
    file_index = 0;
  endtask

  function automatic void check_expected_end(string name);
    if (file_beats[file_index] !== {1'b1, 67'd0}) begin
      fail($sformatf("case %0s: %0d beats seen, the model expects more", name, file_index));
    end
    file_check = 0;
  endfunction

  function automatic void check_file_beat();
    logic [67:0] expected = file_beats[file_index];
    if (expected[67] !== 1'b0) begin
      fail($sformatf("model case: beat %0d (%h) beyond the expected list", file_index, tdata));
      return;
    end
    if ({tlast, tdata} !== expected[64:0]) begin
      fail($sformatf("model case: beat %0d is %h tlast %0d, the model expects %h tlast %0d", file_index, tdata, tlast,
                     expected[63:0], expected[64]));
    end
    file_index++;
  endfunction

  function automatic void check_beat();
    pass_t pass;
    logic [63:0] expected;
    if (expected_passes.size() == 0) begin
      fail($sformatf("unexpected beat %h tlast %0d", tdata, tlast));
      return;
    end
    pass = expected_passes[0];

    // Record, unless an aborted pass ends early
    if (record_index < int'(pass.count) && !(pass.aborted && tlast === 1'b1)) begin
      expected = {pass.tag, pass.entries[record_index]};
      if (tlast !== 1'b0 || tdata !== expected) begin
        fail($sformatf("pass %0d record %0d: got %h (%0s) tlast %0d, expected %h (%0s)", pass.tag, record_index,
                       tdata, entry_text(tdata[55:0]), tlast, expected, entry_text(expected[55:0])));
      end
      if (record_index == 0) begin
        pass_first_record = cycle;
      end
      record_index++;
      records_seen++;
      if (pass.aborted && abort_mark) begin
        records_after_mark++;
      end
      if (tlast !== 1'b1) begin
        return;
      end
    end

    // Trailer, which counts the records an aborted pass sent
    expected = {pass.tag, pass.members, 43'd0, pass.aborted ? 5'(record_index) : pass.count};
    if (tlast !== 1'b1 || tdata !== expected) begin
      fail($sformatf("pass %0d trailer: got %h tlast %0d, expected %h", pass.tag, tdata, tlast, expected));
    end
    if (tlast === 1'b1) begin
      void'(expected_passes.pop_front());

      // A member gathers at most from the PASS_START write to the trailer
      if (pass_issue_cycles.size() > 0) begin
        expected_gather_max += longint'($countones(pass.members)) * (cycle - pass_issue_cycles.pop_front() + 1);
      end
      for (int s = 0; s < SLICES; s++) begin
        if (pass.members[s]) begin
          slice_busy[s] = 0;
        end
      end
      first_record_cycles.push_back(pass_first_record);
      trailer_cycles.push_back(cycle);
      ended_members.push_back(pass.members);
      pass_first_record = -1;
      trailers_seen++;
      record_index = 0;
    end
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_edges <= reset_edges + 1;
      if (reset_edges >= 1 && tvalid !== 1'b0) begin
        fail("m_axis_cand_tvalid is high during rst_n");
      end
      stall_pending <= 1'b0;
      record_index = 0;
      pass_first_record = -1;
    end else begin
      reset_edges <= 0;

      // Hold rule of the stream
      if (stall_pending && (tvalid !== 1'b1 || {tdata, tlast} !== stall_beat)) begin
        fail($sformatf("beat %h changed while tready was low", stall_beat[64:1]));
      end
      if (tvalid === 1'b1 && tready) begin
        if (file_check) begin
          check_file_beat();
        end
        check_beat();
      end else if (tvalid !== 1'b1 && tvalid !== 1'b0) begin
        fail("m_axis_cand_tvalid is unknown");
      end
      stall_pending <= tvalid === 1'b1 && !tready;
      stall_beat <= {tdata, tlast};
    end
    ready_draw <= !ready_hold && (ready_percent >= 100 || $urandom_range(99) < ready_percent);
  end

endmodule
