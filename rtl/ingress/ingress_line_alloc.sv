// ============================================================================
// ingress_line_alloc.sv
// Free line lists of the merge banks
// ============================================================================

module ingress_line_alloc
  import iocb_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          take,
  input  logic [1:0]                    take_bank,
  input  logic [NUM_BANKS-1:0]          free_valid,
  input  logic [NUM_BANKS*ENTRY_W-1:0]  free_entry,
  output logic [NUM_BANKS-1:0]          line_free,
  output logic [NUM_BANKS*ENTRY_W-1:0]  line_pick
);

  // Lowest free line
  function automatic logic [ENTRY_W-1:0] lowest(input logic [LINES_PER_BANK-1:0] lines);
    lowest = '0;
    for (int i = LINES_PER_BANK - 1; i >= 0; i--) begin
      if (lines[i]) begin
        lowest = ENTRY_W'(i);
      end
    end
  endfunction

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    logic [LINES_PER_BANK-1:0] free_map;
    logic [LINES_PER_BANK-1:0] returned;
    logic [LINES_PER_BANK-1:0] keep_map;
    logic [LINES_PER_BANK-1:0] take_map;
    logic [ENTRY_W-1:0]        pick;
    logic                      take_here;

    assign pick      = line_pick[b*ENTRY_W +: ENTRY_W];
    assign take_here = take & (take_bank == b[1:0]);

    for (genvar i = 0; i < LINES_PER_BANK; i++) begin : g_line
      assign returned[i] = free_valid[b] & (free_entry[b*ENTRY_W +: ENTRY_W] == ENTRY_W'(i));
      assign take_map[i] = (pick == ENTRY_W'(i));
    end

    // Both candidates are searched in parallel, so that the late take only
    // selects between them.
    assign keep_map = free_map | returned;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        free_map                         <= '1;
        line_free[b]                     <= 1'b1;
        line_pick[b*ENTRY_W +: ENTRY_W]  <= '0;
      end else if (take_here) begin
        free_map                         <= keep_map & ~take_map;
        line_free[b]                     <= |(keep_map & ~take_map);
        line_pick[b*ENTRY_W +: ENTRY_W]  <= lowest(keep_map & ~take_map);
      end else begin
        free_map                         <= keep_map;
        line_free[b]                     <= |keep_map;
        line_pick[b*ENTRY_W +: ENTRY_W]  <= lowest(keep_map);
      end
    end
  end

endmodule
