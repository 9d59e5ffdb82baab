// ============================================================================
// iocb_write_buffer.sv
// W beat buffer beside the AXI pins
// ============================================================================

module iocb_write_buffer #(
  parameter int WIDTH = 145,
  parameter int DEPTH = 9
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rst_next_n,
  input  logic             test_mode,
  input  logic             force_open,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             sent
);

  // One beat waits in the output register and the rest in the store behind it
  localparam int SLOTS = DEPTH - 1;
  localparam int IDX_W = $clog2(SLOTS);

  // Pointers are {lap, index}, the index wrapping at SLOTS
  function automatic logic [IDX_W:0] step(input logic [IDX_W:0] ptr);
    if (ptr[IDX_W-1:0] == IDX_W'(SLOTS - 1)) begin
      return {~ptr[IDX_W], {IDX_W{1'b0}}};
    end
    return ptr + 1'b1;
  endfunction

  logic [WIDTH-1:0] beats [SLOTS];
  logic [IDX_W:0]   write_ptr;
  logic [IDX_W:0]   read_ptr;
  logic             stored;
  logic             store_full;
  logic             head_valid;
  logic             head_free;
  logic             load_head;
  logic             pop;
  logic             push;
  logic             head_clk;

  // --------------------------------------------------------------------------
  // Handshake
  // --------------------------------------------------------------------------

  // head_valid takes the reset a cycle ahead, so m_wvalid is a flop and is
  // low from the first reset cycle
  assign out_valid  = head_valid;
  assign sent       = head_valid & out_ready;
  assign head_free  = ~head_valid | out_ready;
  assign stored     = (write_ptr != read_ptr);
  assign store_full = (write_ptr == {~read_ptr[IDX_W], read_ptr[IDX_W-1:0]});

  // The head is refilled from the store first, and from the input only
  // while the store is empty
  assign load_head = head_free & (stored | in_valid);
  assign pop       = head_free & stored;
  assign push      = in_valid & (stored | ~head_free);

  // --------------------------------------------------------------------------
  // Store
  // --------------------------------------------------------------------------

  // Reads are only requested against free space, so a beat is never refused.
  for (genvar i = 0; i < SLOTS; i++) begin : g_beat
    logic             beat_clk;
    logic [WIDTH-1:0] beat;

    iocb_clock_gate u_beat_gate (
      .clk        (clk),
      .enable     (push & (write_ptr[IDX_W-1:0] == IDX_W'(i))),
      .test_mode  (test_mode),
      .force_open (force_open),
      .gated_clk  (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      beat <= in_data;
    end

    assign beats[i] = beat;
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  iocb_clock_gate u_head_gate (
    .clk        (clk),
    .enable     (load_head),
    .test_mode  (test_mode),
    .force_open (force_open),
    .gated_clk  (head_clk)
  );

  always_ff @(posedge head_clk) begin
    out_data <= stored ? beats[read_ptr[IDX_W-1:0]] : in_data;
  end

  // --------------------------------------------------------------------------
  // Pointers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr  <= '0;
      read_ptr   <= '0;
      head_valid <= 1'b0;
    end else begin
      if (push) begin
        write_ptr <= step(write_ptr);
      end
      if (pop) begin
        read_ptr <= step(read_ptr);
      end
      head_valid <= rst_next_n & (~head_free | stored | in_valid);
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  no_overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(push && !pop && store_full));

endmodule
