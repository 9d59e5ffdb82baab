// ============================================================================
// ingress_cfg.sv
// Ingress register slave on the configuration bus
// ============================================================================

module ingress_cfg (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        force_open,

  // Configuration bus
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        cfg_err,

  // Register sources
  input  logic [7:0]  outstanding,
  input  logic [15:0] errors,
  output logic        errors_clear
);

  // Register map
  localparam logic [7:0] ADDR_OUTSTANDING = 8'h00;
  localparam logic [7:0] ADDR_ERRORS      = 8'h04;

  logic        req_q;
  logic        write_q;
  logic [7:0]  addr_q;
  logic        capture_clk;
  logic        reply_clk;
  logic [31:0] read_value;
  logic        unmapped;

  // --------------------------------------------------------------------------
  // Request capture
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_q <= 1'b0;
    end else begin
      req_q <= cfg_req;
    end
  end

  iocb_clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (cfg_req),
    .test_mode  (test_mode),
    .force_open (force_open),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    write_q <= cfg_write;
    addr_q  <= cfg_addr;
  end

  // --------------------------------------------------------------------------
  // Decode
  // --------------------------------------------------------------------------

  always_comb begin
    read_value = 32'd0;
    unmapped   = 1'b0;
    case (addr_q)
      ADDR_OUTSTANDING: read_value = {24'd0, outstanding};
      ADDR_ERRORS:      read_value = {16'd0, errors};
      default:          unmapped   = 1'b1;
    endcase
  end

  assign errors_clear = req_q & write_q & (addr_q == ADDR_ERRORS);

  // --------------------------------------------------------------------------
  // Reply
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= req_q;
    end
  end

  iocb_clock_gate u_reply_gate (
    .clk        (clk),
    .enable     (req_q),
    .test_mode  (test_mode),
    .force_open (force_open),
    .gated_clk  (reply_clk)
  );

  always_ff @(posedge reply_clk) begin
    cfg_rdata <= read_value;
  end

  always_ff @(posedge reply_clk) begin
    if (!rst_n) begin
      cfg_err <= 1'b0;
    end else begin
      cfg_err <= unmapped;
    end
  end

endmodule
