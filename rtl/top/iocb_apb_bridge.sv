// ============================================================================
// iocb_apb_bridge.sv
// APB slave and request side of the register crossing
// ============================================================================

module iocb_apb_bridge (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        test_mode,

  // APB
  input  logic        psel,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // Crossing to the register file
  output logic        req,
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_wstrb,
  output logic        req_write,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_err,
  input  logic        core_run
);

  logic force_open;
  logic ack_seen;
  logic core_ready;
  logic waiting_low;
  logic start;
  logic launch;
  logic refuse;
  logic finish;
  logic hold_clk;
  logic read_clk;

  assign force_open = ~rst_n;

  // --------------------------------------------------------------------------
  // Synchronizers
  // --------------------------------------------------------------------------

  // The acknowledge resets high, so that after a reset of this side alone a
  // new request waits until the register file has dropped its acknowledge.
  iocb_sync #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk      (pclk),
    .rst_n    (rst_n),
    .data_in  (ack),
    .data_out (ack_seen)
  );

  iocb_sync #(
    .RESET_VALUE (1'b0)
  ) u_core_sync (
    .clk      (pclk),
    .rst_n    (rst_n),
    .data_in  (core_run),
    .data_out (core_ready)
  );

  // --------------------------------------------------------------------------
  // Access control
  // --------------------------------------------------------------------------

  assign start  = psel & ~req & ~waiting_low & ~pready;
  assign launch = start & core_ready;
  assign refuse = start & ~core_ready;
  assign finish = req & (ack_seen | ~core_ready);

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      req         <= 1'b0;
      waiting_low <= 1'b1;
      pready      <= 1'b0;
      pslverr     <= 1'b0;
    end else begin
      req         <= launch | (req & ~finish);
      waiting_low <= finish | (waiting_low & ack_seen);
      pready      <= refuse | finish;
      pslverr     <= refuse | (finish & (ack_err | ~core_ready));
    end
  end

  // --------------------------------------------------------------------------
  // Held request
  // --------------------------------------------------------------------------

  // Address, data and strobes load only at a launch and stay still until the
  // next one, also through a reset of this side, so the register file takes
  // them as qualified data.
  iocb_clock_gate u_hold_gate (
    .clk        (pclk),
    .enable     (launch),
    .test_mode  (test_mode),
    .force_open (1'b0),
    .gated_clk  (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    req_addr  <= paddr;
    req_wdata <= pwdata;
    req_wstrb <= pstrb;
    req_write <= pwrite;
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  iocb_clock_gate u_read_gate (
    .clk        (pclk),
    .enable     (refuse | finish),
    .test_mode  (test_mode),
    .force_open (force_open),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk) begin
    prdata <= (finish & core_ready) ? ack_rdata : 32'd0;
  end

endmodule
