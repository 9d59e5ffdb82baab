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

  // Scan control takes the pin directly
  assign rst_n_out = test_mode ? rst_n_in : synced_n;

endmodule
