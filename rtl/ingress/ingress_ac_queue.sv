// ============================================================================
// ingress_ac_queue.sv
// Snoop issue queue and AC channel of one port
// ============================================================================

module ingress_ac_queue
  import iocb_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,
  input  logic                          force_open,

  // Enqueue at acceptance
  input  logic                          push,
  input  logic [TAG_W-1:0]              push_tag,
  input  logic [ADDR_W-7:0]             push_line,
  input  logic                          push_full,
  input  logic [2:0]                    push_prot,
  output logic                          room,

  // AC channel
  output logic                          acvalid,
  input  logic                          acready,
  output logic [ADDR_W-1:0]             acaddr,
  output logic [3:0]                    acsnoop,
  output logic [2:0]                    acprot,

  // Tag of each issued snoop
  output logic                          sdt_valid,
  output logic [TAG_W-1:0]              sdt_tag,

  output logic                          idle
);

  localparam int DEPTH   = 4;
  localparam int PTR_W   = $clog2(DEPTH);
  localparam int ENTRY_BITS = TAG_W + (ADDR_W - 6) + 1 + 3;

  logic [ENTRY_BITS-1:0] entry_data [DEPTH];
  logic [DEPTH-1:0]      entry_clk;
  logic [PTR_W-1:0]      wr_ptr;
  logic [PTR_W-1:0]      rd_ptr;
  logic [PTR_W:0]        count;
  logic                  queued;
  logic                  load;
  logic                  issued;
  logic                  out_clk;

  logic [TAG_W-1:0]      ac_tag;
  logic [ADDR_W-7:0]     ac_line;
  logic                  ac_full;

  assign queued = (count != '0);
  assign room   = (count != (PTR_W+1)'(DEPTH));
  assign load   = queued & (!acvalid | acready);
  assign issued = acvalid & acready;
  assign idle   = !queued & !acvalid & !sdt_valid;

  // --------------------------------------------------------------------------
  // Queue
  // --------------------------------------------------------------------------

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    iocb_clock_gate u_gate (
      .clk        (clk),
      .enable     (push & (wr_ptr == PTR_W'(e))),
      .test_mode  (test_mode),
      .force_open (force_open),
      .gated_clk  (entry_clk[e])
    );

    logic [ENTRY_BITS-1:0] data;

    always_ff @(posedge entry_clk[e]) begin
      data <= {push_tag, push_line, push_full, push_prot};
    end

    assign entry_data[e] = data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
      count  <= '0;
    end else begin
      wr_ptr <= wr_ptr + PTR_W'(push);
      rd_ptr <= rd_ptr + PTR_W'(load);
      count  <= count + (PTR_W+1)'(push) - (PTR_W+1)'(load);
    end
  end

  // --------------------------------------------------------------------------
  // AC output
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acvalid <= 1'b0;
    end else if (load) begin
      acvalid <= 1'b1;
    end else if (acready) begin
      acvalid <= 1'b0;
    end
  end

  iocb_clock_gate u_out_gate (
    .clk        (clk),
    .enable     (load),
    .test_mode  (test_mode),
    .force_open (force_open),
    .gated_clk  (out_clk)
  );

  always_ff @(posedge out_clk) begin
    {ac_tag, ac_line, ac_full, acprot} <= entry_data[rd_ptr];
  end

  assign acaddr  = {ac_line, 6'd0};
  assign acsnoop = ac_full ? AC_MAKE_INVALID : AC_CLEAN_INVALID;

  // --------------------------------------------------------------------------
  // Snoop data tag
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sdt_valid <= 1'b0;
    end else begin
      sdt_valid <= issued;
    end
  end

  always_ff @(posedge clk) begin
    if (issued) begin
      sdt_tag <= ac_tag;
    end
  end

endmodule
