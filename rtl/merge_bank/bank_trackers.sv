// ============================================================================
// bank_trackers.sv
// Completion trackers held until downstream B
// ============================================================================

module bank_trackers
  import iocb_pkg::*;
#(
  parameter int LINES    = LINES_PER_BANK,
  parameter int TRACKERS = TRK_PER_BANK
) (
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic                        test_mode,
  input  logic                        gate_force,

  // Commit request just sent
  input  logic                        cm_valid_q,
  input  logic [TRK_W-1:0]            cm_trk_q,
  input  logic [LADDR_W-1:0]          cm_laddr_q,
  input  logic [LINES-1:0]            grant_q,
  input  logic [LINES*WNUM_W-1:0]     entry_wnum,
  input  logic [LINES-1:0]            entry_error,

  // Downstream completion
  input  logic                        done_valid_q,
  input  logic [TRACKERS-1:0]         done_hit_q,
  input  logic [1:0]                  done_resp_q,

  // Tracker state
  output logic [TRACKERS-1:0]         trk_busy,
  output logic [TRACKERS-1:0]         trk_avail,
  output logic [TRACKERS*LADDR_W-1:0] trk_laddr,
  output logic [TRACKERS-1:0]         done_clear,

  // Completion towards the ingress
  output logic                        done_up_valid,
  output logic [WNUM_W-1:0]           done_up_wnum,
  output logic [1:0]                  done_up_resp,

  output logic                        trackers_busy
);

  logic [TRACKERS-1:0] fresh;
  logic [WNUM_W-1:0]   grant_wnum;
  logic                grant_error;
  logic [WNUM_W-1:0]   done_wnum;
  logic                done_error;
  logic                control_clk;
  logic                done_clk;

  logic [WNUM_W-1:0]   held_wnum  [TRACKERS];
  logic                held_error [TRACKERS];

  // ---------------------------------------------------------------------------
  // Fields of the granted entry
  // ---------------------------------------------------------------------------

  always_comb begin
    grant_wnum  = '0;
    grant_error = 1'b0;
    for (int e = 0; e < LINES; e++) begin
      grant_wnum  = grant_wnum | (entry_wnum[e*WNUM_W +: WNUM_W] & {WNUM_W{grant_q[e]}});
      grant_error = grant_error | (entry_error[e] & grant_q[e]);
    end
  end

  // ---------------------------------------------------------------------------
  // Tracker allocation and release
  // ---------------------------------------------------------------------------

  // A tracker taken in the last cycle is marked busy only now, so it is kept out of the choice
  for (genvar t = 0; t < TRACKERS; t++) begin : g_fresh
    assign fresh[t] = cm_valid_q & (cm_trk_q == TRK_W'(t));
  end

  assign trk_avail  = ~trk_busy & ~fresh;
  assign done_clear = done_hit_q;

  iocb_clock_gate u_control_gate (
    .clk        (clk),
    .enable     (cm_valid_q | done_valid_q | done_up_valid),
    .test_mode  (test_mode),
    .force_open (gate_force),
    .gated_clk  (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!reset_n) begin
      trk_busy      <= '0;
      done_up_valid <= 1'b0;
    end else begin
      trk_busy      <= (trk_busy | fresh) & ~done_clear;
      done_up_valid <= done_valid_q;
    end
  end

  assign trackers_busy = done_up_valid;

  // ---------------------------------------------------------------------------
  // Tracker contents
  // ---------------------------------------------------------------------------

  for (genvar t = 0; t < TRACKERS; t++) begin : g_tracker
    logic               load_clk;
    logic [LADDR_W-1:0] laddr_q;
    logic [WNUM_W-1:0]  wnum_q;
    logic               error_q;

    iocb_clock_gate u_load_gate (
      .clk        (clk),
      .enable     (fresh[t]),
      .test_mode  (test_mode),
      .force_open (gate_force),
      .gated_clk  (load_clk)
    );

    always_ff @(posedge load_clk) begin
      laddr_q <= cm_laddr_q;
      wnum_q  <= grant_wnum;
      error_q <= grant_error;
    end

    assign trk_laddr[t*LADDR_W +: LADDR_W] = laddr_q;
    assign held_wnum[t]                    = wnum_q;
    assign held_error[t]                   = error_q;
  end

  // ---------------------------------------------------------------------------
  // Completion towards the ingress
  // ---------------------------------------------------------------------------

  always_comb begin
    done_wnum  = '0;
    done_error = 1'b0;
    for (int t = 0; t < TRACKERS; t++) begin
      done_wnum  = done_wnum | (held_wnum[t] & {WNUM_W{done_hit_q[t]}});
      done_error = done_error | (held_error[t] & done_hit_q[t]);
    end
  end

  iocb_clock_gate u_done_gate (
    .clk        (clk),
    .enable     (done_valid_q),
    .test_mode  (test_mode),
    .force_open (gate_force),
    .gated_clk  (done_clk)
  );

  // A downstream DECERR or SLVERR passes up as it is, and a snoop error alone gives SLVERR.
  // EXOKAY from downstream is answered OKAY because the bridge never grants exclusive access.
  always_ff @(posedge done_clk) begin
    done_up_wnum <= done_wnum;
    if (done_resp_q[1]) begin
      done_up_resp <= done_resp_q;
    end else if (done_error) begin
      done_up_resp <= RESP_SLVERR;
    end else begin
      done_up_resp <= RESP_OKAY;
    end
  end

endmodule
