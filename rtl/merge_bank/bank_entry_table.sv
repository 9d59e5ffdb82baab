// ============================================================================
// bank_entry_table.sv
// Line state, byte masks and same-line order
// ============================================================================

module bank_entry_table
  import iocb_pkg::*;
#(
  parameter int LINES    = LINES_PER_BANK,
  parameter int TRACKERS = TRK_PER_BANK,
  parameter int ATTR_W   = 15
) (
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic                        test_mode,
  input  logic                        gate_force,

  // Allocation
  input  logic                        alloc_valid_q,
  input  logic [ENTRY_W-1:0]          alloc_entry_q,
  input  logic [LADDR_W-1:0]          alloc_laddr_q,
  input  logic [WNUM_W-1:0]           alloc_wnum_q,
  input  logic                        alloc_full_q,
  input  logic [4:0]                  alloc_beats_q,
  input  logic [ATTR_W-1:0]           alloc_attr_q,

  // Snoop status, two lanes
  input  logic [1:0]                  snp_valid_q,
  input  logic [1:0][LINES-1:0]       snp_hit_q,
  input  logic [1:0]                  snp_dirty_q,
  input  logic [1:0]                  snp_error_q,

  // W beat written this cycle
  input  logic                        beat_write,
  input  logic [LINES-1:0]            beat_hit,
  input  logic [1:0]                  beat_row,
  input  logic [STRB_W-1:0]           beat_strb,

  // Snoop data beat written this cycle
  input  logic                        sd_valid_q,
  input  logic [ENTRY_W-1:0]          sd_entry_q,
  input  logic [1:0]                  sd_row_q,
  output logic [STRB_W-1:0]           sd_mask_row,

  // Commit select
  input  logic [LINES-1:0]            grant,
  input  logic [LINES-1:0]            grant_q,
  input  logic                        cm_valid_q,
  input  logic [TRK_W-1:0]            cm_trk_q,
  input  logic [LADDR_W-1:0]          cm_laddr_q,
  output logic [LINES-1:0]            commit_ready,
  output logic                        commit_candidate,
  output logic [LINES*LADDR_W-1:0]    entry_laddr,
  output logic [LINES*ATTR_W-1:0]     entry_attr,
  output logic [LINES*WNUM_W-1:0]     entry_wnum,
  output logic [LINES-1:0]            entry_error,

  // Completion trackers
  input  logic [TRACKERS-1:0]         trk_busy,
  input  logic [TRACKERS*LADDR_W-1:0] trk_laddr,
  input  logic [TRACKERS-1:0]         done_clear,
  input  logic                        done_valid_q,

  // Commit reader
  output logic [LINES-1:0]            line_merged,
  input  logic                        free_now,
  input  logic [ENTRY_W-1:0]          free_index,
  input  logic [ENTRY_W-1:0]          read_entry,
  input  logic [1:0]                  read_row,
  output logic [STRB_W-1:0]           read_mask_row,
  output logic                        read_dirty,

  output logic                        table_busy
);

  localparam int MASK_W = 4 * STRB_W;
  localparam int SLOTS  = 1 << ENTRY_W;

  logic [LINES-1:0]    alloc_hit;
  logic [LINES-1:0]    sd_hit;
  logic [LINES-1:0]    free_hit;
  logic [LINES-1:0]    entry_match;
  logic [TRACKERS-1:0] trk_match;
  logic [TRACKERS-1:0] fresh_match;
  logic [TRACKERS-1:0] moved_to;
  logic [MASK_W-1:0]   beat_bytes;
  logic                table_enable;
  logic                table_clk;

  logic [LINES-1:0]    valid;
  logic [LINES-1:0]    committed;
  logic [LINES-1:0]    snoop_in;
  logic [SLOTS-1:0]    dirty;
  logic [MASK_W-1:0]   mask    [SLOTS];
  logic [LADDR_W-1:0]  laddr   [LINES];

  // ---------------------------------------------------------------------------
  // Entry decodes
  // ---------------------------------------------------------------------------

  for (genvar e = 0; e < LINES; e++) begin : g_decode
    assign alloc_hit[e] = alloc_valid_q & (alloc_entry_q == ENTRY_W'(e));
    assign sd_hit[e]    = sd_valid_q & (sd_entry_q == ENTRY_W'(e));
    assign free_hit[e]  = free_now & (free_index == ENTRY_W'(e));
  end

  for (genvar r = 0; r < 4; r++) begin : g_beat_bytes
    assign beat_bytes[r*STRB_W +: STRB_W] = (beat_row == 2'(r)) ? beat_strb : '0;
  end

  // ---------------------------------------------------------------------------
  // Same-line compare at allocation
  // ---------------------------------------------------------------------------

  // Lines still waiting to commit block through their entry
  for (genvar j = 0; j < LINES; j++) begin : g_entry_match
    assign entry_match[j] = valid[j] & ~committed[j] & (laddr[j] == alloc_laddr_q);
  end

  // Committed lines block through their tracker until downstream B
  for (genvar t = 0; t < TRACKERS; t++) begin : g_trk_match
    assign trk_match[t] = trk_busy[t] & ~done_clear[t]
                        & (trk_laddr[t*LADDR_W +: LADDR_W] == alloc_laddr_q);
  end

  // A tracker loaded in this cycle still holds an old address, so the commit request is compared instead
  for (genvar t = 0; t < TRACKERS; t++) begin : g_fresh_match
    assign fresh_match[t] = cm_valid_q & (cm_trk_q == TRK_W'(t)) & (cm_laddr_q == alloc_laddr_q);
    assign moved_to[t]    = cm_valid_q & (cm_trk_q == TRK_W'(t));
  end

  // ---------------------------------------------------------------------------
  // Control group clock
  // ---------------------------------------------------------------------------

  assign commit_candidate = (|(valid & ~committed & snoop_in)) | (|snp_valid_q);

  assign table_enable = alloc_valid_q | beat_write | sd_valid_q | cm_valid_q
                      | done_valid_q | free_now | commit_candidate;

  iocb_clock_gate u_table_gate (
    .clk        (clk),
    .enable     (table_enable),
    .test_mode  (test_mode),
    .force_open (gate_force),
    .gated_clk  (table_clk)
  );

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  for (genvar e = 0; e < LINES; e++) begin : g_entry
    logic                snp_lane0;
    logic                snp_lane1;
    logic                snp_here;
    logic                beats_done;
    logic                order_clear;
    logic                moved;
    logic                payload_clk;
    logic                mask_clk;
    logic                valid_q;
    logic                committed_q;
    logic                snoop_in_q;
    logic                dirty_q;
    logic                error_q;
    logic [4:0]          beats_left_q;
    logic [3:0]          merged_q;
    logic [LINES-1:0]    pred_entry_q;
    logic [TRACKERS-1:0] pred_trk_q;
    logic [LADDR_W-1:0]  laddr_q;
    logic [ATTR_W-1:0]   attr_q;
    logic [WNUM_W-1:0]   wnum_q;
    logic [MASK_W-1:0]   mask_q;

    // Payload
    iocb_clock_gate u_payload_gate (
      .clk        (clk),
      .enable     (alloc_hit[e]),
      .test_mode  (test_mode),
      .force_open (gate_force),
      .gated_clk  (payload_clk)
    );

    always_ff @(posedge payload_clk) begin
      laddr_q <= alloc_laddr_q;
      attr_q  <= alloc_attr_q;
      wnum_q  <= alloc_wnum_q;
    end

    // A full line starts with every byte set, so snoop data never lands in it
    iocb_clock_gate u_mask_gate (
      .clk        (clk),
      .enable     (alloc_hit[e] | beat_hit[e]),
      .test_mode  (test_mode),
      .force_open (gate_force),
      .gated_clk  (mask_clk)
    );

    always_ff @(posedge mask_clk) begin
      if (alloc_hit[e]) begin
        mask_q <= {MASK_W{alloc_full_q}};
      end else begin
        mask_q <= mask_q | beat_bytes;
      end
    end

    // Line state
    assign snp_lane0 = snp_valid_q[0] & snp_hit_q[0][e];
    assign snp_lane1 = snp_valid_q[1] & snp_hit_q[1][e];
    assign snp_here  = snp_lane0 | snp_lane1;

    always_ff @(posedge table_clk) begin
      if (!reset_n) begin
        valid_q <= 1'b0;
      end else if (alloc_hit[e]) begin
        valid_q <= 1'b1;
      end else if (free_hit[e]) begin
        valid_q <= 1'b0;
      end
    end

    always_ff @(posedge table_clk) begin
      if (alloc_hit[e]) begin
        committed_q <= 1'b0;
        snoop_in_q  <= 1'b0;
        dirty_q     <= 1'b0;
        error_q     <= 1'b0;
      end else begin
        committed_q <= committed_q | grant[e];
        if (snp_here) begin
          snoop_in_q <= 1'b1;
          dirty_q    <= snp_lane0 ? snp_dirty_q[0] : snp_dirty_q[1];
          error_q    <= snp_lane0 ? snp_error_q[0] : snp_error_q[1];
        end
      end
    end

    // W beats and merged rows
    always_ff @(posedge table_clk) begin
      if (alloc_hit[e]) begin
        beats_left_q <= alloc_beats_q;
        merged_q     <= 4'b0000;
      end else begin
        beats_left_q <= beats_left_q - 5'(beat_hit[e]);
        if (sd_hit[e]) begin
          merged_q[sd_row_q] <= 1'b1;
        end
      end
    end

    assign beats_done = (beats_left_q == 5'd0) | (beat_hit[e] & (beats_left_q == 5'd1));

    // Same-line predecessors, moved from entry to tracker the cycle after the grant
    assign moved = |(pred_entry_q & grant_q);

    always_ff @(posedge table_clk) begin
      if (alloc_hit[e]) begin
        pred_entry_q <= entry_match;
        pred_trk_q   <= trk_match | fresh_match;
      end else begin
        pred_entry_q <= pred_entry_q & ~grant_q;
        pred_trk_q   <= (pred_trk_q & ~done_clear) | (moved_to & {TRACKERS{moved}});
      end
    end

    assign order_clear = ~(|pred_entry_q) & ~(|(pred_trk_q & ~done_clear));

    // Commit-ready with this cycle's updates
    assign commit_ready[e] = valid_q & ~committed_q & (snoop_in_q | snp_here) & beats_done & order_clear;

    // Views for the other units
    assign valid[e]     = valid_q;
    assign committed[e] = committed_q;
    assign snoop_in[e]  = snoop_in_q;
    assign dirty[e]     = dirty_q;
    assign mask[e]      = mask_q;
    assign laddr[e]     = laddr_q;

    assign entry_laddr[e*LADDR_W +: LADDR_W] = laddr_q;
    assign entry_attr[e*ATTR_W +: ATTR_W]    = attr_q;
    assign entry_wnum[e*WNUM_W +: WNUM_W]    = wnum_q;
    assign entry_error[e]                    = error_q;

    // A line starts its commit read once every dirty beat is merged
    assign line_merged[e] = ~dirty_q | (&merged_q);
  end

  // ---------------------------------------------------------------------------
  // Lookups
  // ---------------------------------------------------------------------------

  // Entry numbers past the last line read as zero. An entry field can then
  // never select a missing line when LINES is not a power of two.
  for (genvar e = LINES; e < SLOTS; e++) begin : g_unused
    assign dirty[e] = 1'b0;
    assign mask[e]  = '0;
  end

  assign sd_mask_row   = mask[sd_entry_q][sd_row_q*STRB_W +: STRB_W];
  assign read_mask_row = mask[read_entry][read_row*STRB_W +: STRB_W];
  assign read_dirty    = dirty[read_entry];

  assign table_busy = |valid;

endmodule
