// ============================================================================
// iocb_reset_sync.sv
// Reset synchronizer with test-mode bypass
// ============================================================================

module iocb_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic synced_n;
  logic bypass_n;
  logic func_mode;

  // Both edges of the pin reset are synchronized, because no scan flop has
  // an asynchronous reset.
  iocb_sync #(
    .RESET_VALUE (1'b0)
  ) u_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (rst_n_in),
    .data_out (synced_n)
  );

  // Scan control takes the pin directly. The selection is built from kit
  // cells so that synthesis cannot merge the pin into the logic that the
  // reset drives: with test_mode held low, the pin then reaches only the
  // synchronizer.
  AND2x2_ASAP7_75t_R u_bypass (
    .A (test_mode),
    .B (rst_n_in),
    .Y (bypass_n)
  );

  INVx1_ASAP7_75t_R u_mode (
    .A (test_mode),
    .Y (func_mode)
  );

  AO21x1_ASAP7_75t_R u_select (
    .A1 (synced_n),
    .A2 (func_mode),
    .B  (bypass_n),
    .Y  (rst_n_out)
  );

endmodule
