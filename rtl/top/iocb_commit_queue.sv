// ============================================================================
// iocb_commit_queue.sv
// Two-entry commit request queue of one bank
// ============================================================================

module iocb_commit_queue #(
  parameter int WIDTH = 50
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             force_open,
  input  logic             push_valid,
  input  logic [WIDTH-1:0] push_data,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop,
  output logic             credit,
  output logic             empty
);

  logic [1:0]       count;
  logic [WIDTH-1:0] entry0;
  logic [WIDTH-1:0] entry1;
  logic             load0;
  logic             load1;
  logic             shift;
  logic             entry0_clk;
  logic             entry1_clk;

  // --------------------------------------------------------------------------
  // Head with bypass
  // --------------------------------------------------------------------------

  // An empty queue offers the push of this cycle, so that a request can be
  // granted in the cycle it arrives.
  assign empty      = (count == 2'd0);
  assign head_valid = ~empty | push_valid;
  assign head_data  = empty ? push_data : entry0;

  // --------------------------------------------------------------------------
  // Occupancy and credit
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count  <= 2'd0;
      credit <= 1'b0;
    end else begin
      count  <= count + 2'(push_valid) - 2'(pop);
      credit <= pop;
    end
  end

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  assign shift = pop & (count == 2'd2);
  assign load0 = (push_valid & ~pop & (count == 2'd0)) | (push_valid & pop & (count == 2'd1)) | shift;
  assign load1 = push_valid & (((count == 2'd1) & ~pop) | shift);

  iocb_clock_gate u_entry0_gate (
    .clk        (clk),
    .enable     (load0),
    .test_mode  (test_mode),
    .force_open (force_open),
    .gated_clk  (entry0_clk)
  );

  iocb_clock_gate u_entry1_gate (
    .clk        (clk),
    .enable     (load1),
    .test_mode  (test_mode),
    .force_open (force_open),
    .gated_clk  (entry1_clk)
  );

  always_ff @(posedge entry0_clk) begin
    entry0 <= shift ? entry1 : push_data;
  end

  always_ff @(posedge entry1_clk) begin
    entry1 <= push_data;
  end

endmodule
