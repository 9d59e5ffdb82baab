// ============================================================================
// bank_input_stage.sv
// Bank input registers and always-on valid flops
// ============================================================================

module bank_input_stage
  import iocb_pkg::*;
#(
  parameter int LINES    = LINES_PER_BANK,
  parameter int TRACKERS = TRK_PER_BANK,
  parameter int ATTR_W   = 15
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   test_mode,
  input  logic                   gate_force,

  // Ports
  input  logic                   alloc_valid,
  input  logic [ENTRY_W-1:0]     alloc_entry,
  input  logic [LADDR_W-1:0]     alloc_laddr,
  input  logic [WNUM_W-1:0]      alloc_wnum,
  input  logic                   alloc_full,
  input  logic [4:0]             alloc_beats,
  input  logic [ATTR_W-1:0]      alloc_attr,
  input  logic                   wd_valid,
  input  logic [1:0]             snp_valid,
  input  logic [2*ENTRY_W-1:0]   snp_entry,
  input  logic [1:0]             snp_dirty,
  input  logic [1:0]             snp_error,
  input  logic                   sd_valid,
  input  logic [ENTRY_W-1:0]     sd_entry,
  input  logic [1:0]             sd_row,
  input  logic [DATA_W-1:0]      sd_data,
  input  logic                   cm_credit,
  input  logic                   rd_req,
  input  logic                   done_valid,
  input  logic [TRK_W-1:0]       done_trk,
  input  logic [1:0]             done_resp,

  // Registered
  output logic                   alloc_valid_q,
  output logic [ENTRY_W-1:0]     alloc_entry_q,
  output logic [LADDR_W-1:0]     alloc_laddr_q,
  output logic [WNUM_W-1:0]      alloc_wnum_q,
  output logic                   alloc_full_q,
  output logic [4:0]             alloc_beats_q,
  output logic [ATTR_W-1:0]      alloc_attr_q,
  output logic                   wd_valid_q,
  output logic [1:0]             snp_valid_q,
  output logic [1:0][LINES-1:0]  snp_hit_q,
  output logic [1:0]             snp_dirty_q,
  output logic [1:0]             snp_error_q,
  output logic                   sd_valid_q,
  output logic [ENTRY_W-1:0]     sd_entry_q,
  output logic [1:0]             sd_row_q,
  output logic [DATA_W-1:0]      sd_data_q,
  output logic                   cm_credit_q,
  output logic                   rd_req_q,
  output logic                   done_valid_q,
  output logic [TRACKERS-1:0]    done_hit_q,
  output logic [1:0]             done_resp_q,

  output logic                   inputs_active
);

  logic alloc_clk;
  logic snp_clk;
  logic sd_clk;
  logic done_clk;

  // ---------------------------------------------------------------------------
  // Always-on valid flops
  // ---------------------------------------------------------------------------

  // Inputs are dropped while the retimed reset is asserted. The tracker hit
  // of a completion is decoded with its valid here, so that the commit
  // select sees the release of a same-line predecessor straight from a flop.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      alloc_valid_q <= 1'b0;
      wd_valid_q    <= 1'b0;
      snp_valid_q   <= 2'b00;
      sd_valid_q    <= 1'b0;
      cm_credit_q   <= 1'b0;
      rd_req_q      <= 1'b0;
      done_valid_q  <= 1'b0;
      done_hit_q    <= '0;
    end else begin
      alloc_valid_q <= alloc_valid;
      wd_valid_q    <= wd_valid;
      snp_valid_q   <= snp_valid;
      sd_valid_q    <= sd_valid;
      cm_credit_q   <= cm_credit;
      rd_req_q      <= rd_req;
      done_valid_q  <= done_valid;
      for (int t = 0; t < TRACKERS; t++) begin
        done_hit_q[t] <= done_valid & (done_trk == TRK_W'(t));
      end
    end
  end

  assign inputs_active = alloc_valid_q | wd_valid_q | (|snp_valid_q) | sd_valid_q
                       | cm_credit_q | rd_req_q | done_valid_q;

  // ---------------------------------------------------------------------------
  // Allocation payload
  // ---------------------------------------------------------------------------

  iocb_clock_gate u_alloc_gate (
    .clk        (clk),
    .enable     (alloc_valid),
    .test_mode  (test_mode),
    .force_open (gate_force),
    .gated_clk  (alloc_clk)
  );

  always_ff @(posedge alloc_clk) begin
    alloc_entry_q <= alloc_entry;
    alloc_laddr_q <= alloc_laddr;
    alloc_wnum_q  <= alloc_wnum;
    alloc_full_q  <= alloc_full;
    alloc_beats_q <= alloc_beats;
    alloc_attr_q  <= alloc_attr;
  end

  // ---------------------------------------------------------------------------
  // Snoop status, entries decoded on capture
  // ---------------------------------------------------------------------------

  iocb_clock_gate u_snp_gate (
    .clk        (clk),
    .enable     (|snp_valid),
    .test_mode  (test_mode),
    .force_open (gate_force),
    .gated_clk  (snp_clk)
  );

  always_ff @(posedge snp_clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int e = 0; e < LINES; e++) begin
        snp_hit_q[lane][e] <= (snp_entry[lane*ENTRY_W +: ENTRY_W] == ENTRY_W'(e));
      end
    end
    snp_dirty_q <= snp_dirty;
    snp_error_q <= snp_error;
  end

  // ---------------------------------------------------------------------------
  // Snoop data beat
  // ---------------------------------------------------------------------------

  iocb_clock_gate u_sd_gate (
    .clk        (clk),
    .enable     (sd_valid),
    .test_mode  (test_mode),
    .force_open (gate_force),
    .gated_clk  (sd_clk)
  );

  always_ff @(posedge sd_clk) begin
    sd_entry_q <= sd_entry;
    sd_row_q   <= sd_row;
    sd_data_q  <= sd_data;
  end

  // ---------------------------------------------------------------------------
  // Downstream completion
  // ---------------------------------------------------------------------------

  iocb_clock_gate u_done_gate (
    .clk        (clk),
    .enable     (done_valid),
    .test_mode  (test_mode),
    .force_open (gate_force),
    .gated_clk  (done_clk)
  );

  always_ff @(posedge done_clk) begin
    done_resp_q <= done_resp;
  end

endmodule
