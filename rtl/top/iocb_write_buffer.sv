// ============================================================================
// iocb_write_buffer.sv
// Eight-beat W buffer beside the AXI pins
// ============================================================================

module iocb_write_buffer #(
  parameter int WIDTH = 145,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             force_open,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             sent
);

  localparam int IDX_W = $clog2(DEPTH);

  logic [WIDTH-1:0] beats [DEPTH];
  logic [DEPTH-1:0] beat_clk;
  logic [IDX_W-1:0] write_idx;
  logic [IDX_W-1:0] read_idx;
  logic [IDX_W:0]   count;
  logic [IDX_W:0]   count_next;
  logic             filled;

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------

  // Reads are only requested against free space, so a beat is never refused.
  for (genvar i = 0; i < DEPTH; i++) begin : g_beat
    iocb_clock_gate u_beat_gate (
      .clk        (clk),
      .enable     (in_valid & (write_idx == IDX_W'(i))),
      .test_mode  (test_mode),
      .force_open (force_open),
      .gated_clk  (beat_clk[i])
    );

    logic [WIDTH-1:0] beat;

    always_ff @(posedge beat_clk[i]) begin
      beat <= in_data;
    end

    assign beats[i] = beat;
  end

  // --------------------------------------------------------------------------
  // Pointers
  // --------------------------------------------------------------------------

  assign out_valid  = rst_n & filled;
  assign sent       = out_valid & out_ready;
  assign count_next = count + (IDX_W+1)'(in_valid) - (IDX_W+1)'(sent);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_idx <= '0;
      read_idx  <= '0;
      count     <= '0;
      filled    <= 1'b0;
    end else begin
      write_idx <= write_idx + IDX_W'(in_valid);
      read_idx  <= read_idx + IDX_W'(sent);
      count     <= count_next;
      filled    <= (count_next != '0);
    end
  end

  assign out_data = beats[read_idx];

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  no_overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(in_valid && !sent && count == (IDX_W+1)'(DEPTH)));

endmodule
