// ============================================================================
// iocb_port_slice.sv
// Two-entry full-throughput register slice
// ============================================================================

module iocb_port_slice #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             force_open,
  input  logic             accept,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             busy,
  output logic             empty
);

  logic             main_valid;
  logic             skid_valid;
  logic [WIDTH-1:0] main_data;
  logic [WIDTH-1:0] skid_data;
  logic             take;
  logic             main_free;
  logic             load_main;
  logic             load_skid;
  logic             main_clk;
  logic             skid_clk;

  // --------------------------------------------------------------------------
  // Handshake
  // --------------------------------------------------------------------------

  // Both sides are closed while the core is in reset
  assign in_ready  = rst_n & accept & ~skid_valid;
  assign take      = in_valid & in_ready;
  assign main_free = ~main_valid | (rst_n & out_ready);
  assign load_main = main_free & (skid_valid | take);
  assign load_skid = take & ~main_free;

  assign out_valid = rst_n & main_valid;
  assign out_data  = main_data;
  assign busy      = in_valid | main_valid | skid_valid;
  assign empty     = ~main_valid & ~skid_valid;

  // --------------------------------------------------------------------------
  // Occupancy
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (main_free) begin
        main_valid <= skid_valid | take;
      end
      if (main_free) begin
        skid_valid <= 1'b0;
      end else if (take) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Data registers
  // --------------------------------------------------------------------------

  iocb_clock_gate u_main_gate (
    .clk        (clk),
    .enable     (load_main),
    .test_mode  (test_mode),
    .force_open (force_open),
    .gated_clk  (main_clk)
  );

  iocb_clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (load_skid),
    .test_mode  (test_mode),
    .force_open (force_open),
    .gated_clk  (skid_clk)
  );

  always_ff @(posedge main_clk) begin
    main_data <= skid_valid ? skid_data : in_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

endmodule
