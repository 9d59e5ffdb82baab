// ============================================================================
// iocb_snoop_tags.sv
// Snoop tag queue of one port, paired with CR and CD
// ============================================================================

module iocb_snoop_tags
  import iocb_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             force_open,

  // AC issue
  input  logic             ac_taken,
  input  logic             push_valid,
  input  logic [TAG_W-1:0] push_tag,
  output logic             room,

  // CR taken by the ingress
  input  logic             cr_taken,
  input  logic             cr_transfer,
  input  logic             cr_pass_dirty,

  // CD at the pin
  input  logic             cd_taken,
  input  logic             cd_last,
  output logic             cd_open,
  output logic [TAG_W-1:0] cd_tag,
  output logic             cd_dirty,
  output logic [1:0]       cd_row,

  output logic             empty
);

  localparam int DEPTH = 64;
  localparam int IDX_W = 6;
  localparam int PTR_W = IDX_W + 1;

  logic [TAG_W-1:0] tags [DEPTH];
  logic [DEPTH-1:0] transfer;
  logic [DEPTH-1:0] pass_dirty;
  logic [DEPTH-1:0] tag_clk;
  logic [PTR_W-1:0] issue_ptr;
  logic [PTR_W-1:0] issue_ptr_next;
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] cr_ptr;
  logic [PTR_W-1:0] cd_ptr;
  logic [PTR_W-1:0] write_ptr_next;
  logic [PTR_W-1:0] cr_ptr_next;
  logic [PTR_W-1:0] cd_ptr_ahead;
  logic [PTR_W-1:0] fill_next;
  logic [IDX_W-1:0] write_idx;
  logic [IDX_W-1:0] cr_idx;
  logic [IDX_W-1:0] cd_idx;
  logic [IDX_W-1:0] ahead_idx;
  logic             transfer_here;
  logic             transfer_ahead;
  logic             responded_here;
  logic             responded_ahead;
  logic             skip;
  logic             advance;
  logic [1:0]       row;

  assign write_idx = write_ptr[IDX_W-1:0];
  assign cr_idx    = cr_ptr[IDX_W-1:0];
  assign cd_idx    = cd_ptr[IDX_W-1:0];

  // --------------------------------------------------------------------------
  // Tags written at AC issue
  // --------------------------------------------------------------------------

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    iocb_clock_gate u_tag_gate (
      .clk        (clk),
      .enable     (push_valid & (write_idx == IDX_W'(i))),
      .test_mode  (test_mode),
      .force_open (force_open),
      .gated_clk  (tag_clk[i])
    );

    logic [TAG_W-1:0] tag;

    always_ff @(posedge tag_clk[i]) begin
      tag <= push_tag;
    end

    assign tags[i] = tag;
  end

  // Room is counted at the AC slice, because the tag arrives a cycle after
  // the snoop has entered it.
  assign write_ptr_next = write_ptr + PTR_W'(push_valid);
  assign issue_ptr_next = issue_ptr + PTR_W'(ac_taken);
  assign fill_next      = issue_ptr_next - cd_ptr;

  // --------------------------------------------------------------------------
  // CR pairing
  // --------------------------------------------------------------------------

  assign cr_ptr_next = cr_ptr + PTR_W'(cr_taken);

  always_ff @(posedge clk) begin
    if (cr_taken) begin
      transfer[cr_idx]   <= cr_transfer;
      pass_dirty[cr_idx] <= cr_pass_dirty;
    end
  end

  // --------------------------------------------------------------------------
  // CD window
  // --------------------------------------------------------------------------

  // The head and the entry behind it are both evaluated with this cycle's CR
  // forwarded, so that cdready is a flop and a line follows a line with no gap.
  assign cd_ptr_ahead = cd_ptr + 1'b1;
  assign ahead_idx    = cd_ptr_ahead[IDX_W-1:0];

  assign transfer_here   = (cr_taken && cr_idx == cd_idx) ? cr_transfer : transfer[cd_idx];
  assign transfer_ahead  = (cr_taken && cr_idx == ahead_idx) ? cr_transfer : transfer[ahead_idx];
  assign responded_here  = (cd_ptr != cr_ptr_next);
  assign responded_ahead = (cd_ptr_ahead != cr_ptr_next);

  assign advance = skip | (cd_taken & cd_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_ptr <= '0;
      write_ptr <= '0;
      cr_ptr    <= '0;
      cd_ptr    <= '0;
      cd_open   <= 1'b0;
      skip      <= 1'b0;
      row       <= '0;
      room      <= 1'b0;
    end else begin
      issue_ptr <= issue_ptr_next;
      write_ptr <= write_ptr_next;
      cr_ptr    <= cr_ptr_next;
      room      <= (fill_next < PTR_W'(DEPTH));
      if (advance) begin
        cd_ptr  <= cd_ptr_ahead;
        cd_open <= responded_ahead & transfer_ahead;
        skip    <= responded_ahead & ~transfer_ahead;
      end else begin
        cd_open <= responded_here & transfer_here;
        skip    <= responded_here & ~transfer_here;
      end
      if (cd_taken) begin
        row <= cd_last ? 2'd0 : row + 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Beat context
  // --------------------------------------------------------------------------

  assign cd_tag   = tags[cd_idx];
  assign cd_dirty = pass_dirty[cd_idx];
  assign cd_row   = row;
  assign empty    = (write_ptr == cd_ptr);

endmodule
