// ============================================================================
// iocb_port_slice.sv
// Two-entry full-throughput register slice
// ============================================================================

module iocb_port_slice #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rst_next_n,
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
  logic             main_next;
  logic             skid_next;
  logic             ready_q;
  logic             valid_q;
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

  assign in_ready  = ready_q & accept;
  assign take      = in_valid & in_ready;
  assign main_free = ~main_valid | (rst_n & out_ready);
  assign load_main = main_free & (skid_valid | take);
  assign load_skid = take & ~main_free;

  assign out_valid = valid_q;
  assign out_data  = main_data;
  assign busy      = in_valid | main_valid | skid_valid;
  assign empty     = ~main_valid & ~skid_valid;

  // --------------------------------------------------------------------------
  // Occupancy
  // --------------------------------------------------------------------------

  always_comb begin
    main_next = main_valid;
    skid_next = skid_valid;
    if (!rst_n) begin
      main_next = 1'b0;
      skid_next = 1'b0;
    end else if (main_free) begin
      main_next = skid_valid | take;
      skid_next = 1'b0;
    end else if (take) begin
      skid_next = 1'b1;
    end
  end

  // The pin-side ready and valid are flops of their own. They take the reset
  // one cycle ahead, so both sides are closed from the first reset cycle.
  always_ff @(posedge clk) begin
    main_valid <= main_next;
    skid_valid <= skid_next;
    ready_q    <= rst_next_n & ~skid_next;
    valid_q    <= rst_next_n & main_next;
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
