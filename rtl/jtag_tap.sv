// JTAG test access port
module jtag_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        bist_run,
  input  logic        bist_done,
  input  logic [63:0] bist_fail
);

  localparam logic [3:0] EXIT2_DR         = 4'h0;
  localparam logic [3:0] EXIT1_DR         = 4'h1;
  localparam logic [3:0] SHIFT_DR         = 4'h2;
  localparam logic [3:0] PAUSE_DR         = 4'h3;
  localparam logic [3:0] SELECT_IR_SCAN   = 4'h4;
  localparam logic [3:0] UPDATE_DR        = 4'h5;
  localparam logic [3:0] CAPTURE_DR       = 4'h6;
  localparam logic [3:0] SELECT_DR_SCAN   = 4'h7;
  localparam logic [3:0] EXIT2_IR         = 4'h8;
  localparam logic [3:0] EXIT1_IR         = 4'h9;
  localparam logic [3:0] SHIFT_IR         = 4'hA;
  localparam logic [3:0] PAUSE_IR         = 4'hB;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'hC;
  localparam logic [3:0] UPDATE_IR        = 4'hD;
  localparam logic [3:0] CAPTURE_IR       = 4'hE;
  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;

  localparam logic [3:0]  IR_CAPTURE     = 4'b0001;
  localparam logic [3:0]  IR_IDCODE      = 4'b0001;
  localparam logic [3:0]  IR_BIST_CTRL   = 4'b0100;
  localparam logic [3:0]  IR_BIST_STATUS = 4'b0101;
  localparam logic [31:0] IDCODE_VALUE   = 32'h1485_3001;
  localparam int          DR_WIDTH       = 66;

  logic [3:0]          state;
  logic [3:0]          next_state;
  logic [3:0]          ir_shift;
  logic [3:0]          instruction;
  logic                select_idcode;
  logic                select_control;
  logic                select_status;
  logic [DR_WIDTH-1:0] dr_shift;
  logic [DR_WIDTH-1:0] dr_capture;
  logic [DR_WIDTH-1:0] dr_shifted;
  logic                done_sync;
  logic [DR_WIDTH-1:0] status_word;

  // TAP controller, with the state codes of IEEE 1149.1
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   next_state = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  end

  // Reset straight from trst_n, without a synchronizer, so that the TAP acts
  // on the first TCK edge after release. Release is timed against tck.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // Instruction shift register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  // Update the instruction on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  // Instruction decode
  assign select_idcode  = instruction == IR_IDCODE;
  assign select_control = instruction == IR_BIST_CTRL;
  assign select_status  = instruction == IR_BIST_STATUS;

  // Synchronize BIST done into tck
  sync_2ff u_done_sync (
    .clk     (tck),
    .data_in (bist_done),
    .data_out(done_sync)
  );

  // Sample the fail flags directly, and only while the synchronized done is
  // 1. mbist loads them in the clk cycle before done rises and changes them
  // only when a later march ends, so they are stable whenever done is seen.
  assign status_word = {bist_fail & {64{done_sync}}, done_sync & (|bist_fail), done_sync};

  // Capture values
  always_comb begin
    if (select_status) begin
      dr_capture = status_word;
    end else if (select_idcode) begin
      dr_capture = {{(DR_WIDTH - 32){1'b0}}, IDCODE_VALUE};
    end else if (select_control) begin
      dr_capture = {{(DR_WIDTH - 1){1'b0}}, bist_run};
    end else begin
      dr_capture = '0;
    end
  end

  // Enter tdi at the top bit of the selected register
  always_comb begin
    dr_shifted = {1'b0, dr_shift[DR_WIDTH-1:1]};
    if (select_status) begin
      dr_shifted[DR_WIDTH-1] = tdi;
    end else if (select_idcode) begin
      dr_shifted[31] = tdi;
    end else begin
      dr_shifted[0] = tdi;
    end
  end

  // Shared data register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      dr_shift <= dr_capture;
    end else if (state == SHIFT_DR) begin
      dr_shift <= dr_shifted;
    end
  end

  // Run bit, cleared in Test-Logic-Reset
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_run <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      bist_run <= 1'b0;
    end else if (state == UPDATE_DR && select_control) begin
      bist_run <= dr_shift[0];
    end
  end

  // Drive tdo on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
