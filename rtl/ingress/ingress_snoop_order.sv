// ============================================================================
// ingress_snoop_order.sv
// Issued snoop tags of one port in AC order
// ============================================================================

module ingress_snoop_order
  import iocb_pkg::*;
#(
  parameter int DEPTH = 64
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

  localparam int PTR_W = $clog2(DEPTH);

  logic [TAG_W-1:0] store [DEPTH];
  logic [PTR_W:0]   wr_ptr;
  logic [PTR_W:0]   rd_ptr;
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

  always_ff @(posedge clk) begin
    if (push) begin
      store[wr_ptr[PTR_W-1:0]] <= push_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
    end else begin
      wr_ptr <= wr_ptr + (PTR_W+1)'(push);
      rd_ptr <= rd_ptr + (PTR_W+1)'(next_load);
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
      next_tag <= store[rd_ptr[PTR_W-1:0]];
    end
    if (next_to_head) begin
      head_tag <= next_tag;
    end
  end

endmodule
