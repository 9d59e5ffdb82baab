// ============================================================================
// iocb_clock_gate.sv
// Integrated clock gate wrapper
// ============================================================================

module iocb_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_mode,
  input  logic force_open,
  output logic gated_clk
);

  // Reset and test mode open the gate through the test enable pin
  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_mode | force_open),
    .GCLK (gated_clk)
  );

endmodule
