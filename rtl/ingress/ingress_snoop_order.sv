// ============================================================================
// ingress_snoop_order.sv
// Issued snoop tags of one port in AC order
// ============================================================================

module ingress_snoop_order
  import iocb_pkg::*;
#(
  parameter int DEPTH = NUM_LINES
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [TAG_W-1:0] push_tag,
  input  logic             pop,
  output logic [TAG_W-1:0] next_tag,
  output logic             next_to_head,
  output logic             head_valid,
  output logic [TAG_W-1:0] head_tag,
  output logic             empty
);

  localparam int IDX_W = $clog2(DEPTH);
  localparam int SLOTS = 1 << IDX_W;

  // Pointers are {lap, index}, the index wrapping at DEPTH
  function automatic logic [IDX_W:0] step(input logic [IDX_W:0] ptr);
    if (ptr[IDX_W-1:0] == IDX_W'(DEPTH - 1)) begin
      return {~ptr[IDX_W], {IDX_W{1'b0}}};
    end
    return ptr + 1'b1;
  endfunction

  logic [TAG_W-1:0] store [SLOTS];
  logic [IDX_W:0]   wr_ptr;
  logic [IDX_W:0]   rd_ptr;
  logic             stored;
  logic             next_valid;
  logic             next_load;

  // Every line can wait on a port at most once, so DEPTH covers all lines and
  // the store needs no full check.
  assign stored       = (wr_ptr != rd_ptr);
  assign next_to_head = next_valid & (!head_valid | pop);
  assign next_load    = stored & (!next_valid | next_to_head);
  assign empty        = !stored & !next_valid & !head_valid;

  // --------------------------------------------------------------------------
  // Store
  // --------------------------------------------------------------------------

  for (genvar i = 0; i < SLOTS; i++) begin : g_store
    if (i < DEPTH) begin : g_used
      logic [TAG_W-1:0] tag_q;

      always_ff @(posedge clk) begin
        if (push && wr_ptr[IDX_W-1:0] == IDX_W'(i)) begin
          tag_q <= push_tag;
        end
      end

      assign store[i] = tag_q;
    end else begin : g_unused
      assign store[i] = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
    end else begin
      if (push) begin
        wr_ptr <= step(wr_ptr);
      end
      if (next_load) begin
        rd_ptr <= step(rd_ptr);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Next and head stages
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      next_valid <= next_load | (next_valid & !next_to_head);
      head_valid <= next_to_head | (head_valid & !pop);
    end
  end

  always_ff @(posedge clk) begin
    if (next_load) begin
      next_tag <= store[rd_ptr[IDX_W-1:0]];
    end
    if (next_to_head) begin
      head_tag <= next_tag;
    end
  end

endmodule
