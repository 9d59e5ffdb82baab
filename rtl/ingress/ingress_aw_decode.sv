// ============================================================================
// ingress_aw_decode.sv
// Write class and burst checks for one AW
// ============================================================================

module ingress_aw_decode (
  input  logic [7:0] addr_low,
  input  logic [7:0] len,
  input  logic [2:0] size,
  input  logic [1:0] burst,
  input  logic [2:0] snoop,
  input  logic [1:0] domain,
  input  logic [1:0] bar,
  output logic       legal,
  output logic       barrier,
  output logic       full,
  output logic [1:0] bank,
  output logic [4:0] beats,
  output logic [5:0] offset,
  output logic [5:0] wrap_mask
);

  logic       size_ok;
  logic       len_ok;
  logic       incr;
  logic       wrap;
  logic [8:0] total;
  logic [5:0] size_mask;
  logic [5:0] start;
  logic [9:0] end_excl;
  logic       incr_ok;
  logic       wrap_len_ok;
  logic       wrap_ok;
  logic       burst_ok;
  logic       shareable;
  logic       write_unique;
  logic       write_line_unique;
  logic       line_ok;

  // Burst shape
  assign size_ok = (size <= 3'd4);
  assign len_ok  = (len[7:4] == 4'd0);
  assign incr    = (burst == 2'b01);
  assign wrap    = (burst == 2'b10);
  assign beats   = {1'b0, len[3:0]} + 5'd1;
  assign total   = {4'd0, beats} << size;

  always_comb begin
    case (size)
      3'd0:    size_mask = 6'h00;
      3'd1:    size_mask = 6'h01;
      3'd2:    size_mask = 6'h03;
      3'd3:    size_mask = 6'h07;
      default: size_mask = 6'h0F;
    endcase
  end

  assign start    = addr_low[5:0] & ~size_mask;
  assign end_excl = {4'd0, start} + {1'b0, total};

  // Line containment
  assign incr_ok     = (end_excl <= 10'd64);
  assign wrap_len_ok = (len[3:0] == 4'd1) | (len[3:0] == 4'd3) | (len[3:0] == 4'd7) | (len[3:0] == 4'd15);
  assign wrap_ok     = wrap_len_ok & (total <= 9'd64);
  assign burst_ok    = size_ok & len_ok & ((incr & incr_ok) | (wrap & wrap_ok));

  // Snoop class
  assign shareable         = (domain == 2'b01) | (domain == 2'b10);
  assign write_unique      = (snoop == 3'b000);
  assign write_line_unique = (snoop == 3'b001);
  assign line_ok           = (len == 8'd3) & (size == 3'd4) & (addr_low[5:0] == 6'd0) & (incr | wrap);

  assign barrier = bar[0];
  assign legal   = (bar == 2'b00) & shareable & ((write_unique & burst_ok) | (write_line_unique & line_ok));
  assign full    = write_line_unique;

  // Beat addressing
  assign bank      = addr_low[7:6];
  assign offset    = addr_low[5:0];
  assign wrap_mask = wrap ? (total[5:0] - 6'd1) : 6'h3F;

endmodule
