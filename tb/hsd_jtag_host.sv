// JTAG host
module hsd_jtag_host
  import hsd_tb_pkg::*;
(
  output logic tck,
  output logic tms,
  output logic tdi,
  input  logic tdo,
  output logic trst_n
);

  localparam real HALF_PERIOD = 10.0;

  bit   check_tdo = 0;
  logic tdo_at_rise;

  // Free-running TCK, unrelated in phase to clk
  initial begin
    tck = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    trst_n = 1'b0;
    #3.3;
    forever begin
      #(HALF_PERIOD);
      tck = ~tck;
    end
  end

  // Drive on the falling edge and sample on the rising edge
  task automatic clock(input bit tms_value, input bit tdi_value, output logic tdo_value);
    @(negedge tck);
    if (check_tdo && tdo !== tdo_at_rise) begin
      fail("tdo changed while tck was high");
    end
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
    tdo_at_rise = tdo;
  endtask

  task automatic idle(int count);
    logic unused;
    repeat (count) begin
      clock(1'b0, 1'b0, unused);
    end
  endtask

  // Pulse trst_n and release it with TMS low, so the first rising edge leaves Test-Logic-Reset
  task automatic reset_pulse();
    @(posedge tck);
    #(HALF_PERIOD / 3.0);
    trst_n = 1'b0;
    tms = 1'b1;
    @(negedge tck);
    @(negedge tck);
    trst_n = 1'b1;
    tms = 1'b0;
    @(posedge tck);
  endtask

  // Assert trst_n at once, leaving the release to the caller
  task automatic reset_assert();
    #(HALF_PERIOD / 3.0);
    trst_n = 1'b0;
  endtask

  // Instruction scan from Run-Test/Idle back to Run-Test/Idle
  task automatic ir_scan(input logic [3:0] code, output logic [3:0] captured);
    logic bit_out;
    clock(1'b1, 1'b0, bit_out);
    clock(1'b1, 1'b0, bit_out);
    clock(1'b0, 1'b0, bit_out);
    clock(1'b0, 1'b0, bit_out);
    for (int i = 0; i < 4; i++) begin
      clock(i == 3, code[i], bit_out);
      captured[i] = bit_out;
      check_tdo = 1;
    end
    check_tdo = 0;
    clock(1'b1, 1'b0, bit_out);
    clock(1'b0, 1'b0, bit_out);
  endtask

  // Data scan of up to 128 bits, least significant bit first
  task automatic dr_scan(input int length, input logic [127:0] data_in, output logic [127:0] data_out);
    logic bit_out;
    data_out = '0;
    clock(1'b1, 1'b0, bit_out);
    clock(1'b0, 1'b0, bit_out);
    clock(1'b0, 1'b0, bit_out);
    for (int i = 0; i < length; i++) begin
      clock(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
      check_tdo = 1;
    end
    check_tdo = 0;
    clock(1'b1, 1'b0, bit_out);
    clock(1'b0, 1'b0, bit_out);
  endtask

  // Leave a shift for Pause, stay there, and come back through Exit2
  task automatic pause_shift(int cycles);
    logic bit_out;
    clock(1'b0, 1'b0, bit_out);
    repeat (cycles) begin
      clock(1'b0, 1'b0, bit_out);
    end
    clock(1'b1, 1'b0, bit_out);
  endtask

  // Data scan split by a pause after the first bits, ending through Pause and Exit2 into Update
  task automatic dr_scan_paused(input int length, input int first, input logic [127:0] data_in,
                                output logic [127:0] data_out);
    logic bit_out;
    data_out = '0;
    clock(1'b1, 1'b0, bit_out);
    clock(1'b0, 1'b0, bit_out);
    clock(1'b0, 1'b0, bit_out);
    for (int i = 0; i < length; i++) begin
      clock(i == first - 1 || i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
      if (i == first - 1) begin
        pause_shift(3);
        clock(1'b0, 1'b0, bit_out);
      end
    end
    pause_shift(2);
    clock(1'b1, 1'b0, bit_out);
    clock(1'b0, 1'b0, bit_out);
  endtask

  // Instruction scan with the same pauses
  task automatic ir_scan_paused(input logic [3:0] code, input int first, output logic [3:0] captured);
    logic bit_out;
    clock(1'b1, 1'b0, bit_out);
    clock(1'b1, 1'b0, bit_out);
    clock(1'b0, 1'b0, bit_out);
    clock(1'b0, 1'b0, bit_out);
    for (int i = 0; i < 4; i++) begin
      clock(i == first - 1 || i == 3, code[i], bit_out);
      captured[i] = bit_out;
      if (i == first - 1) begin
        pause_shift(3);
        clock(1'b0, 1'b0, bit_out);
      end
    end
    pause_shift(2);
    clock(1'b1, 1'b0, bit_out);
    clock(1'b0, 1'b0, bit_out);
  endtask

  // Capture and update with no shift: the register keeps what it captured
  task automatic dr_capture_update();
    logic bit_out;
    clock(1'b1, 1'b0, bit_out);
    clock(1'b0, 1'b0, bit_out);
    clock(1'b1, 1'b0, bit_out);
    clock(1'b1, 1'b0, bit_out);
    clock(1'b0, 1'b0, bit_out);
  endtask

  task automatic ir_capture_update();
    logic bit_out;
    clock(1'b1, 1'b0, bit_out);
    clock(1'b1, 1'b0, bit_out);
    clock(1'b0, 1'b0, bit_out);
    clock(1'b1, 1'b0, bit_out);
    clock(1'b1, 1'b0, bit_out);
    clock(1'b0, 1'b0, bit_out);
  endtask

  // Five TMS ones reach Test-Logic-Reset from any state, then go to Run-Test/Idle
  task automatic tms_reset();
    logic bit_out;
    repeat (5) begin
      clock(1'b1, 1'b0, bit_out);
    end
    clock(1'b0, 1'b0, bit_out);
  endtask

  // Read IDCODE after an instruction scan
  task automatic check_idcode(string when);
    logic [3:0] captured;
    logic [127:0] data_out;
    ir_scan(IR_IDCODE, captured);
    if (captured !== 4'b0001) begin
      fail($sformatf("%0s: instruction register captured %b", when, captured));
    end
    dr_scan(32, '0, data_out);
    if (data_out[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("%0s: IDCODE %h", when, data_out[31:0]));
    end
  endtask

endmodule
