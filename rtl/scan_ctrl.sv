// Scan test control
module scan_ctrl (
  input  logic test_mode,
  input  logic scan_enable,
  output logic core_test_mode,
  output logic scan_shift,
  output logic clock_test_enable,
  output logic reset_bypass
);

  // Shift only in test mode, so that a stray scan_enable in functional use
  // cannot turn the scan multiplexers.
  assign scan_shift = test_mode & scan_enable;

  // Test mode controls
  assign core_test_mode    = test_mode;
  assign clock_test_enable = test_mode;
  assign reset_bypass      = test_mode;

endmodule
