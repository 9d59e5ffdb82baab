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

  // One entry per line. A tag is held from AC slice entry to the end of its
  // CD, and clean data still owed for freed lines closes the slice through
  // room rather than overrunning the queue.
  localparam int DEPTH  = NUM_LINES;
  localparam int IDX_W  = $clog2(DEPTH);
  localparam int SLOTS  = 1 << IDX_W;
  localparam int FILL_W = $clog2(DEPTH + 1);

  // Pointers are {lap, index}, the index wrapping at DEPTH
  function automatic logic [IDX_W:0] step(input logic [IDX_W:0] ptr);
    if (ptr[IDX_W-1:0] == IDX_W'(DEPTH - 1)) begin
      return {~ptr[IDX_W], {IDX_W{1'b0}}};
    end
    return ptr + 1'b1;
  endfunction

  logic [TAG_W-1:0]  tags [SLOTS];
  logic [SLOTS-1:0]  transfer;
  logic [SLOTS-1:0]  pass_dirty;
  logic [FILL_W-1:0] fill;
  logic [FILL_W-1:0] fill_next;
  logic [IDX_W:0]    write_ptr;
  logic [IDX_W:0]    cr_ptr;
  logic [IDX_W:0]    cd_ptr;
  logic [IDX_W:0]    cr_ptr_next;
  logic [IDX_W:0]    cd_ptr_ahead;
  logic [IDX_W-1:0]  write_idx;
  logic [IDX_W-1:0]  cr_idx;
  logic [IDX_W-1:0]  cd_idx;
  logic [IDX_W-1:0]  ahead_idx;
  logic              transfer_here;
  logic              transfer_ahead;
  logic              responded_here;
  logic              responded_ahead;
  logic              skip;
  logic              advance;
  logic              advance_q;
  logic              pointer_clk;
  logic [1:0]        row;

  assign write_idx = write_ptr[IDX_W-1:0];
  assign cr_idx    = cr_ptr[IDX_W-1:0];
  assign cd_idx    = cd_ptr[IDX_W-1:0];

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  // Tags are written at AC issue, the CR flags when the CR is taken. Slots
  // past DEPTH are never addressed and read as zero.
  for (genvar i = 0; i < SLOTS; i++) begin : g_entry
    if (i < DEPTH) begin : g_used
      logic             tag_clk;
      logic [TAG_W-1:0] tag;
      logic             transfer_q;
      logic             pass_dirty_q;

      iocb_clock_gate u_tag_gate (
        .clk        (clk),
        .enable     (push_valid & (write_idx == IDX_W'(i))),
        .test_mode  (test_mode),
        .force_open (force_open),
        .gated_clk  (tag_clk)
      );

      always_ff @(posedge tag_clk) begin
        tag <= push_tag;
      end

      always_ff @(posedge clk) begin
        if (cr_taken && cr_idx == IDX_W'(i)) begin
          transfer_q   <= cr_transfer;
          pass_dirty_q <= cr_pass_dirty;
        end
      end

      assign tags[i]       = tag;
      assign transfer[i]   = transfer_q;
      assign pass_dirty[i] = pass_dirty_q;
    end else begin : g_unused
      assign tags[i]       = '0;
      assign transfer[i]   = 1'b0;
      assign pass_dirty[i] = 1'b0;
    end
  end

  // Room is counted at the AC slice, because the tag arrives a cycle after
  // the snoop has entered it. A snoop leaves the count one cycle after its
  // last CD beat, to keep the CD pins off the adder, so room is conservative.
  assign fill_next = fill + FILL_W'(ac_taken);

  // --------------------------------------------------------------------------
  // CD window
  // --------------------------------------------------------------------------

  // The head and the entry behind it are both evaluated with this cycle's CR
  // forwarded, so that cdready is a flop and a line follows a line with no gap.
  // Both are registers under a gate enabled by advance, which keeps the CD
  // pins off the pointer logic.
  assign cr_ptr_next = cr_taken ? step(cr_ptr) : cr_ptr;
  assign ahead_idx   = cd_ptr_ahead[IDX_W-1:0];

  assign transfer_here   = (cr_taken && cr_idx == cd_idx) ? cr_transfer : transfer[cd_idx];
  assign transfer_ahead  = (cr_taken && cr_idx == ahead_idx) ? cr_transfer : transfer[ahead_idx];
  assign responded_here  = (cd_ptr != cr_ptr_next);
  assign responded_ahead = (cd_ptr_ahead != cr_ptr_next);

  assign advance = skip | (cd_taken & cd_last);

  iocb_clock_gate u_pointer_gate (
    .clk        (clk),
    .enable     (advance),
    .test_mode  (test_mode),
    .force_open (force_open),
    .gated_clk  (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (!rst_n) begin
      cd_ptr       <= '0;
      cd_ptr_ahead <= step('0);
    end else begin
      cd_ptr       <= cd_ptr_ahead;
      cd_ptr_ahead <= step(cd_ptr_ahead);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill      <= '0;
      write_ptr <= '0;
      cr_ptr    <= '0;
      advance_q <= 1'b0;
      cd_open   <= 1'b0;
      skip      <= 1'b0;
      row       <= '0;
      room      <= 1'b0;
    end else begin
      fill      <= fill_next - FILL_W'(advance_q);
      advance_q <= advance;
      cr_ptr    <= cr_ptr_next;
      room      <= (fill_next < FILL_W'(DEPTH));
      if (push_valid) begin
        write_ptr <= step(write_ptr);
      end
      if (advance) begin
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
  // Held until the count has settled, which keeps the root clock running
  assign empty    = (write_ptr == cd_ptr) & ~advance_q;

endmodule
