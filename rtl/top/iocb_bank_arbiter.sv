// ============================================================================
// iocb_bank_arbiter.sv
// Commit arbitration, W job order and line reads
// ============================================================================

module iocb_bank_arbiter
  import iocb_pkg::*;
#(
  parameter int CM_W    = 50,
  parameter int W_SPACE = 9
) (
  input  logic                       clk,
  input  logic                       rst_n,

  // Commit queue heads
  input  logic [NUM_BANKS-1:0]       head_valid,
  input  logic [NUM_BANKS*CM_W-1:0]  head_data,
  output logic [NUM_BANKS-1:0]       grant,

  // AW slice
  output logic                       aw_valid,
  input  logic                       aw_ready,
  output logic [CM_W+1:0]            aw_data,

  // Line reads
  output logic [NUM_BANKS-1:0]       rd_req,
  input  logic                       beat_valid,
  input  logic                       beat_last,
  input  logic                       beat_sent,

  output logic                       idle
);

  localparam int JOBS    = 8;
  localparam int JOB_W   = 3;
  localparam int SPACE_W = $clog2(W_SPACE + 1);

  logic [1:0]         last_bank;
  logic               issue_ok;
  logic [1:0]         grant_bank;
  logic [1:0]         jobs [JOBS];
  logic [JOB_W-1:0]   job_write;
  logic [JOB_W-1:0]   job_read;
  logic [JOB_W:0]     job_count;
  logic [1:0]         job_bank;
  logic               job_ready;
  logic [SPACE_W-1:0] space;
  logic [SPACE_W-1:0] space_seen;
  logic               beat_sent_q;
  logic               expect_first;
  logic               awaiting_first;
  logic               first_beat;
  logic               read_issue;

  // --------------------------------------------------------------------------
  // Round-robin commit grant
  // --------------------------------------------------------------------------

  assign issue_ok = aw_ready & (job_count != (JOB_W+1)'(JOBS));

  always_comb begin
    logic       found;
    logic [1:0] bank;
    grant      = '0;
    grant_bank = '0;
    found      = 1'b0;
    for (int k = 1; k <= NUM_BANKS; k++) begin
      bank = last_bank + 2'(k);
      if (!found && head_valid[bank] && issue_ok) begin
        grant[bank] = 1'b1;
        grant_bank  = bank;
        found       = 1'b1;
      end
    end
  end

  always_comb begin
    aw_data = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (grant[b]) begin
        aw_data = aw_data | {2'(b), head_data[b*CM_W +: CM_W]};
      end
    end
  end

  assign aw_valid = |grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_bank <= 2'd3;
    end else if (aw_valid) begin
      last_bank <= grant_bank;
    end
  end

  // --------------------------------------------------------------------------
  // W jobs in AW order
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (aw_valid) begin
      jobs[job_write] <= grant_bank;
    end
  end

  assign job_bank  = jobs[job_read];
  assign job_ready = (job_count != '0);

  // --------------------------------------------------------------------------
  // Line read requests
  // --------------------------------------------------------------------------

  // A read is issued when the W buffer can take four more beats and the first
  // beat of the previous read has arrived, which is the bank's spacing rule.
  // Space comes back a cycle after the beat leaves, to keep m_wready off the
  // job count. The buffer has one beat more than a line pair to cover it.
  assign first_beat = beat_valid & expect_first;
  assign space_seen = space + SPACE_W'(beat_sent_q);
  assign read_issue = job_ready & (space_seen >= SPACE_W'(4)) & (~awaiting_first | first_beat);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_write      <= '0;
      job_read       <= '0;
      job_count      <= '0;
      rd_req         <= '0;
      space          <= SPACE_W'(W_SPACE);
      beat_sent_q    <= 1'b0;
      expect_first   <= 1'b1;
      awaiting_first <= 1'b0;
    end else begin
      job_write <= job_write + JOB_W'(aw_valid);
      job_read  <= job_read + JOB_W'(read_issue);
      job_count <= job_count + (JOB_W+1)'(aw_valid) - (JOB_W+1)'(read_issue);
      for (int b = 0; b < NUM_BANKS; b++) begin
        rd_req[b] <= read_issue & (job_bank == 2'(b));
      end
      space          <= space_seen - (read_issue ? SPACE_W'(4) : SPACE_W'(0));
      beat_sent_q    <= beat_sent;
      awaiting_first <= read_issue | (awaiting_first & ~first_beat);
      if (beat_valid) begin
        expect_first <= beat_last;
      end
    end
  end

  assign idle = ~job_ready & ~awaiting_first & (space == SPACE_W'(W_SPACE));

endmodule
