// ============================================================================
// iocb_commit_queue.sv
// Commit request queue of one bank, one place for each of the bank's credits
// ============================================================================

module iocb_commit_queue
  import iocb_pkg::*;
#(
  parameter int WIDTH = 50,
  parameter int DEPTH = COMMIT_CREDITS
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

  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [COUNT_W-1:0]            count;
  logic [DEPTH-1:0][WIDTH-1:0]   entry;
  logic [DEPTH-1:0]              load;
  logic [DEPTH-1:0]              shift;
  logic [DEPTH-1:0]              entry_clk;

  // --------------------------------------------------------------------------
  // Head with bypass
  // --------------------------------------------------------------------------

  // An empty queue offers the push of this cycle, so that a request can be
  // granted in the cycle it arrives.
  assign empty      = (count == '0);
  assign head_valid = ~empty | push_valid;
  assign head_data  = empty ? push_data : entry[0];

  // --------------------------------------------------------------------------
  // Occupancy and credit
  // --------------------------------------------------------------------------

  // The bank pushes only against a credit, so the queue never overflows.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count  <= '0;
      credit <= 1'b0;
    end else begin
      count  <= count + COUNT_W'(push_valid) - COUNT_W'(pop);
      credit <= pop;
    end
  end

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  // Entry 0 is the head. A pop moves every held entry one place down, and a
  // push goes to the first place that is free after the pop; a push into an
  // empty queue that is popped at once is not stored.
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    if (index < DEPTH - 1) begin : g_shift
      assign shift[index] = pop & (count > COUNT_W'(index + 1));
    end else begin : g_last
      assign shift[index] = 1'b0;
    end

    assign load[index] = shift[index] |
                         (push_valid & (pop ? (count == COUNT_W'(index + 1))
                                            : (count == COUNT_W'(index))));

    iocb_clock_gate u_gate (
      .clk        (clk),
      .enable     (load[index]),
      .test_mode  (test_mode),
      .force_open (force_open),
      .gated_clk  (entry_clk[index])
    );

    if (index < DEPTH - 1) begin : g_shift_data
      always_ff @(posedge entry_clk[index]) begin
        entry[index] <= shift[index] ? entry[index + 1] : push_data;
      end
    end else begin : g_push_data
      always_ff @(posedge entry_clk[index]) begin
        entry[index] <= push_data;
      end
    end
  end

endmodule
