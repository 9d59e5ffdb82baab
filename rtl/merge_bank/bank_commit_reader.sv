// ============================================================================
// bank_commit_reader.sv
// Committed line reads in commit order
// ============================================================================

module bank_commit_reader
  import iocb_pkg::*;
#(
  parameter int LINES    = LINES_PER_BANK,
  parameter int TRACKERS = TRK_PER_BANK,
  parameter int ROW_W    = ENTRY_W + 2
) (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               test_mode,
  input  logic               gate_force,

  // Commit order
  input  logic               cm_valid_q,
  input  logic [LINES-1:0]   grant_q,

  // Read requests
  input  logic               rd_req_q,

  // Entry table
  input  logic [LINES-1:0]   line_merged,
  output logic               free_now,
  output logic [ENTRY_W-1:0] free_index,
  output logic [ENTRY_W-1:0] read_entry,
  output logic [1:0]         read_row,
  input  logic [STRB_W-1:0]  read_mask_row,
  input  logic               read_dirty,

  // Line RAM read port
  output logic               ram_read_valid,
  output logic [ROW_W-1:0]   ram_read_row,
  input  logic [DATA_W-1:0]  ram_read_data,

  // Line free
  output logic               free_valid,
  output logic [ENTRY_W-1:0] free_entry,

  // Read data
  output logic               rd_valid,
  output logic [DATA_W-1:0]  rd_data,
  output logic [STRB_W-1:0]  rd_strb,
  output logic               rd_last,

  output logic               reader_busy
);

  localparam int ORDER_W = (TRACKERS > 8) ? 4 : 3;

  logic [ENTRY_W-1:0] order_q [TRACKERS];
  logic [ORDER_W-1:0] push_ptr_q;
  logic [ORDER_W-1:0] pop_ptr_q;
  logic [ORDER_W-1:0] pop_ptr_ahead;
  logic [ENTRY_W-1:0] grant_entry;
  logic [ENTRY_W-1:0] head_stay;
  logic [ENTRY_W-1:0] head_ahead;
  logic [ENTRY_W-1:0] head_next;
  logic [ENTRY_W-1:0] head_entry;
  logic [LINES-1:0]   head_hit;
  logic               head_ready;
  logic               request;
  logic               start;
  logic               pending_q;
  logic               active_q;
  logic [1:0]         row_q;
  logic [ENTRY_W-1:0] line_q;
  logic               read_issued_q;
  logic               reader_enable;
  logic               reader_clk;
  logic               data_clk;

  // ---------------------------------------------------------------------------
  // Commit order queue
  // ---------------------------------------------------------------------------

  always_comb begin
    grant_entry = '0;
    for (int e = 0; e < LINES; e++) begin
      grant_entry = grant_entry | (ENTRY_W'(e) & {ENTRY_W{grant_q[e]}});
    end
  end

  assign reader_enable = cm_valid_q | rd_req_q | reader_busy;

  iocb_clock_gate u_reader_gate (
    .clk        (clk),
    .enable     (reader_enable),
    .test_mode  (test_mode),
    .force_open (gate_force),
    .gated_clk  (reader_clk)
  );

  always_ff @(posedge reader_clk) begin
    if (cm_valid_q) begin
      order_q[push_ptr_q] <= grant_entry;
    end
  end

  // The head is kept in registers, one-hot beside binary, so that the
  // merge check before a read start is a short AND-OR. Both possible next
  // heads are formed before the start is known, and a push into an empty
  // queue is bypassed.
  assign pop_ptr_ahead = pop_ptr_q + 1'b1;
  assign head_stay     = (cm_valid_q && push_ptr_q == pop_ptr_q) ? grant_entry : head_entry;
  assign head_ahead    = (cm_valid_q && push_ptr_q == pop_ptr_ahead) ? grant_entry : order_q[pop_ptr_ahead];
  assign head_next     = start ? head_ahead : head_stay;

  always_ff @(posedge reader_clk) begin
    head_entry <= head_next;
    for (int e = 0; e < LINES; e++) begin
      head_hit[e] <= (head_next == ENTRY_W'(e));
    end
  end

  assign head_ready = |(head_hit & line_merged);

  // ---------------------------------------------------------------------------
  // Read sequence
  // ---------------------------------------------------------------------------

  // At most one request waits, because the next one follows the first beat of this one
  assign request = pending_q | rd_req_q;
  assign start   = request & ~active_q & head_ready;

  always_ff @(posedge reader_clk) begin
    if (!reset_n) begin
      push_ptr_q <= '0;
      pop_ptr_q  <= '0;
      pending_q  <= 1'b0;
      active_q   <= 1'b0;
    end else begin
      push_ptr_q <= push_ptr_q + ORDER_W'(cm_valid_q);
      pop_ptr_q  <= pop_ptr_q + ORDER_W'(start);
      pending_q  <= request & ~start;
      if (start) begin
        active_q <= 1'b1;
      end else if (free_now) begin
        active_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge reader_clk) begin
    if (start) begin
      line_q <= head_entry;
      row_q  <= 2'd1;
    end else begin
      row_q  <= row_q + 2'(active_q);
    end
  end

  // Row 0 goes out with the start, rows 1 to 3 follow on consecutive cycles
  assign ram_read_valid = start | active_q;
  assign ram_read_row   = start ? {head_entry, 2'd0} : {line_q, row_q};

  // The line is freed as its last row is read
  assign free_now   = active_q & (row_q == 2'd3);
  assign free_index = line_q;

  // ---------------------------------------------------------------------------
  // Read data stage
  // ---------------------------------------------------------------------------

  always_ff @(posedge reader_clk) begin
    if (!reset_n) begin
      read_issued_q <= 1'b0;
      rd_valid      <= 1'b0;
      rd_last       <= 1'b0;
      free_valid    <= 1'b0;
    end else begin
      read_issued_q <= ram_read_valid;
      rd_valid      <= read_issued_q;
      rd_last       <= read_issued_q & (read_row == 2'd3);
      free_valid    <= free_now;
    end
  end

  always_ff @(posedge reader_clk) begin
    if (ram_read_valid) begin
      read_entry <= ram_read_row[ROW_W-1:2];
      read_row   <= ram_read_row[1:0];
    end
    if (free_now) begin
      free_entry <= line_q;
    end
  end

  iocb_clock_gate u_data_gate (
    .clk        (clk),
    .enable     (read_issued_q),
    .test_mode  (test_mode),
    .force_open (gate_force),
    .gated_clk  (data_clk)
  );

  // Dirty data leaves with every strobe set
  always_ff @(posedge data_clk) begin
    rd_data <= ram_read_data;
    rd_strb <= read_dirty ? {STRB_W{1'b1}} : read_mask_row;
  end

  assign reader_busy = pending_q | active_q | read_issued_q | rd_valid | free_valid;

endmodule
