// ============================================================================
// bank_commit_select.sv
// Age matrix and oldest commit-ready line
// ============================================================================

module bank_commit_select
  import iocb_pkg::*;
#(
  parameter int LINES    = LINES_PER_BANK,
  parameter int TRACKERS = TRK_PER_BANK,
  parameter int ATTR_W   = 15
) (
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     test_mode,
  input  logic                     gate_force,

  // Allocation order
  input  logic                     alloc_valid_q,
  input  logic [ENTRY_W-1:0]       alloc_entry_q,

  // Entry table
  input  logic [LINES-1:0]         commit_ready,
  input  logic                     commit_candidate,
  input  logic [LINES*LADDR_W-1:0] entry_laddr,
  input  logic [LINES*ATTR_W-1:0]  entry_attr,

  // Credits and trackers
  input  logic                     cm_credit_q,
  input  logic [TRACKERS-1:0]      trk_avail,

  // Grant
  output logic [LINES-1:0]         grant,
  output logic [LINES-1:0]         grant_q,

  // Commit request
  output logic                     cm_valid,
  output logic [TRK_W-1:0]         cm_trk,
  output logic [LADDR_W-1:0]       cm_laddr,
  output logic [ATTR_W-1:0]        cm_attr,

  output logic                     select_busy
);

  localparam int PAIRS = LINES * (LINES - 1) / 2;

  // Bit of the triangular age store for a pair with upper < lower
  function automatic int pair_index(input int upper, input int lower);
    return upper * (2 * LINES - upper - 1) / 2 + (lower - upper - 1);
  endfunction

  logic [PAIRS-1:0]     age_q;
  logic [LINES-1:0]     alloc_hit;
  logic [LINES-1:0]     older [LINES];
  logic [LINES-1:0]     ready_now;
  logic [LINES-1:0]     blocked;
  logic                 commit_now;
  logic                 commit_allowed;
  logic                 credit_ok;
  logic [1:0]           credit_q;
  logic [TRK_W-1:0]     trk_pick;
  logic [LADDR_W-1:0]   laddr_pick;
  logic [ATTR_W-1:0]    attr_pick;
  logic                 age_clk;
  logic                 control_clk;
  logic                 payload_clk;

  // ---------------------------------------------------------------------------
  // Age matrix
  // ---------------------------------------------------------------------------

  for (genvar e = 0; e < LINES; e++) begin : g_alloc_hit
    assign alloc_hit[e] = (alloc_entry_q == ENTRY_W'(e));
  end

  iocb_clock_gate u_age_gate (
    .clk        (clk),
    .enable     (alloc_valid_q),
    .test_mode  (test_mode),
    .force_open (gate_force),
    .gated_clk  (age_clk)
  );

  // A new line is younger than every line in the table
  always_ff @(posedge age_clk) begin
    for (int upper = 0; upper < LINES; upper++) begin
      for (int lower = upper + 1; lower < LINES; lower++) begin
        if (alloc_hit[upper]) begin
          age_q[pair_index(upper, lower)] <= 1'b0;
        end else if (alloc_hit[lower]) begin
          age_q[pair_index(upper, lower)] <= 1'b1;
        end
      end
    end
  end

  // older[x][y] is set when line x is older than line y
  always_comb begin
    for (int x = 0; x < LINES; x++) begin
      for (int y = 0; y < LINES; y++) begin
        if (x < y) begin
          older[x][y] = age_q[pair_index(x, y)];
        end else if (x > y) begin
          older[x][y] = ~age_q[pair_index(y, x)];
        end else begin
          older[x][y] = 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Credits and tracker choice
  // ---------------------------------------------------------------------------

  // The commit of the last cycle has not yet left the credit count
  assign credit_ok      = (credit_q > {1'b0, cm_valid});
  assign commit_allowed = credit_ok & (|trk_avail);

  always_comb begin
    trk_pick = '0;
    for (int t = TRACKERS - 1; t >= 0; t--) begin
      if (trk_avail[t]) begin
        trk_pick = TRK_W'(t);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Oldest ready line
  // ---------------------------------------------------------------------------

  assign ready_now  = commit_ready & {LINES{commit_allowed}};
  assign commit_now = |ready_now;

  always_comb begin
    for (int e = 0; e < LINES; e++) begin
      blocked[e] = 1'b0;
      for (int x = 0; x < LINES; x++) begin
        blocked[e] = blocked[e] | (ready_now[x] & older[x][e]);
      end
    end
  end

  assign grant = ready_now & ~blocked;

  always_comb begin
    laddr_pick = '0;
    attr_pick  = '0;
    for (int e = 0; e < LINES; e++) begin
      laddr_pick = laddr_pick | (entry_laddr[e*LADDR_W +: LADDR_W] & {LADDR_W{grant[e]}});
      attr_pick  = attr_pick | (entry_attr[e*ATTR_W +: ATTR_W] & {ATTR_W{grant[e]}});
    end
  end

  // ---------------------------------------------------------------------------
  // Commit request registers
  // ---------------------------------------------------------------------------

  iocb_clock_gate u_control_gate (
    .clk        (clk),
    .enable     (commit_candidate | cm_valid | cm_credit_q),
    .test_mode  (test_mode),
    .force_open (gate_force),
    .gated_clk  (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!reset_n) begin
      cm_valid <= 1'b0;
      grant_q  <= '0;
      credit_q <= 2'(COMMIT_CREDITS);
    end else begin
      cm_valid <= commit_now;
      grant_q  <= grant;
      credit_q <= credit_q - 2'(cm_valid) + 2'(cm_credit_q);
    end
  end

  // Payload holds between commits
  iocb_clock_gate u_payload_gate (
    .clk        (clk),
    .enable     (commit_now),
    .test_mode  (test_mode),
    .force_open (gate_force),
    .gated_clk  (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    cm_trk   <= trk_pick;
    cm_laddr <= laddr_pick;
    cm_attr  <= attr_pick;
  end

  assign select_busy = cm_valid;

endmodule
