// ============================================================================
// ingress_input_fifo.sv
// Two-entry input buffer with registered ready
// ============================================================================

module ingress_input_fifo #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             force_open,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_pop
);

  logic             push;
  logic [1:0]       count;
  logic [1:0]       count_next;
  logic             write_select;
  logic             read_select;
  logic [1:0]       entry_load;
  logic [1:0]       entry_clk;
  logic [WIDTH-1:0] entry_data [2];

  assign push       = in_valid & in_ready;
  assign count_next = count + {1'b0, push} - {1'b0, out_pop};
  assign out_valid  = (count != 2'd0);
  assign out_data   = read_select ? entry_data[1] : entry_data[0];

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  // Ready is registered, so it must already be low when the second entry fills
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count        <= 2'd0;
      write_select <= 1'b0;
      read_select  <= 1'b0;
      in_ready     <= 1'b0;
    end else begin
      count        <= count_next;
      write_select <= write_select ^ push;
      read_select  <= read_select ^ out_pop;
      in_ready     <= (count_next != 2'd2);
    end
  end

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  for (genvar e = 0; e < 2; e++) begin : g_entry
    assign entry_load[e] = push & (write_select == 1'(e));

    iocb_clock_gate u_gate (
      .clk        (clk),
      .enable     (entry_load[e]),
      .test_mode  (test_mode),
      .force_open (force_open),
      .gated_clk  (entry_clk[e])
    );

    logic [WIDTH-1:0] data;

    always_ff @(posedge entry_clk[e]) begin
      data <= in_data;
    end

    assign entry_data[e] = data;
  end

endmodule
