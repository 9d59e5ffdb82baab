// ============================================================================
// iocb_registers.sv
// Core-domain register file and cfg_ bus
// ============================================================================

module iocb_registers
  import iocb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // Crossing from the APB side
  input  logic        req,
  input  logic [11:0] req_addr,
  input  logic [31:0] req_wdata,
  input  logic [3:0]  req_wstrb,
  input  logic        req_write,
  output logic        ack,
  output logic [31:0] ack_rdata,
  output logic        ack_err,

  // Ingress registers
  output logic        cfg_req,
  output logic        cfg_write,
  output logic [7:0]  cfg_addr,
  output logic [31:0] cfg_wdata,
  output logic [3:0]  cfg_wstrb,
  input  logic        cfg_ack,
  input  logic [31:0] cfg_rdata,
  input  logic        cfg_err,

  // Controls and status
  output logic        drain,
  output logic [1:0]  snoop_en,
  input  logic        bridge_idle,
  input  logic [1:0]  port_idle
);

  localparam logic [15:0] PART_NUMBER    = 16'h10CB;
  localparam logic [7:0]  MAJOR_REVISION = 8'h01;
  localparam logic [3:0]  METAL_REVISION = 4'h0;
  localparam logic [31:0] CONFIG_VALUE   = {8'd0, 8'(TRK_PER_BANK), 8'(NUM_BANKS), 8'(LINES_PER_BANK)};

  localparam logic [9:0] WORD_ID       = 10'h000;
  localparam logic [9:0] WORD_CTRL     = 10'h001;
  localparam logic [9:0] WORD_SNOOP_EN = 10'h002;
  localparam logic [9:0] WORD_STATUS   = 10'h003;
  localparam logic [9:0] WORD_CONFIG   = 10'h004;

  logic        force_open;
  logic        root_enable;
  logic        root_clk;
  logic        access_clk;
  logic        result_clk;
  logic        req_seen;
  logic        armed;
  logic        start;
  logic        start_cfg;
  logic        local_busy;
  logic        cfg_busy;
  logic        finish;
  logic [9:0]  word;
  logic [2:0]  status;
  logic [31:0] local_rdata;
  logic        local_err;
  logic [3:0]  metal_revision;

  assign force_open = ~rst_n;

  // --------------------------------------------------------------------------
  // Request synchronizer
  // --------------------------------------------------------------------------

  iocb_sync #(
    .RESET_VALUE (1'b0)
  ) u_req_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (req),
    .data_out (req_seen)
  );

  // --------------------------------------------------------------------------
  // Root clock gate
  // --------------------------------------------------------------------------

  assign root_enable = req_seen | ~armed | local_busy | cfg_busy | ack;

  iocb_clock_gate u_root_gate (
    .clk        (clk),
    .enable     (root_enable),
    .test_mode  (test_mode),
    .force_open (force_open),
    .gated_clk  (root_clk)
  );

  // --------------------------------------------------------------------------
  // Handshake
  // --------------------------------------------------------------------------

  // A request is served only after the request line has been seen low. This
  // drops a request left high from before a reset of either side, and an
  // access whose request fell while it ran finishes without acknowledge.
  assign start     = req_seen & armed & ~local_busy & ~cfg_busy & ~ack;
  assign start_cfg = start & (req_addr[11:8] == 4'h1);
  assign finish    = local_busy | (cfg_busy & cfg_ack);

  always_ff @(posedge root_clk) begin
    if (!rst_n) begin
      armed      <= 1'b0;
      local_busy <= 1'b0;
      cfg_busy   <= 1'b0;
      cfg_req    <= 1'b0;
      ack        <= 1'b0;
    end else begin
      if (!req_seen) begin
        armed <= 1'b1;
      end else if (start) begin
        armed <= 1'b0;
      end
      local_busy <= start & ~start_cfg;
      cfg_busy   <= start_cfg | (cfg_busy & ~cfg_ack);
      cfg_req    <= start_cfg;
      if (finish) begin
        ack <= ~armed & req_seen;
      end else if (!req_seen) begin
        ack <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Access capture
  // --------------------------------------------------------------------------

  // Registers are words, so address bits [1:0] are ignored; the ingress
  // decodes its registers from a word address.

  iocb_clock_gate u_access_gate (
    .clk        (root_clk),
    .enable     (start),
    .test_mode  (test_mode),
    .force_open (force_open),
    .gated_clk  (access_clk)
  );

  always_ff @(posedge access_clk) begin
    word      <= req_addr[11:2];
    cfg_addr  <= {req_addr[7:2], 2'b00};
    cfg_wdata <= req_wdata;
    cfg_wstrb <= req_wstrb;
    cfg_write <= req_write;
    status    <= {port_idle, bridge_idle};
  end

  // --------------------------------------------------------------------------
  // Local registers
  // --------------------------------------------------------------------------

  always_ff @(posedge root_clk) begin
    if (!rst_n) begin
      drain    <= 1'b1;
      snoop_en <= 2'b11;
    end else if (local_busy && cfg_write && cfg_wstrb[0]) begin
      if (word == WORD_CTRL) begin
        drain <= cfg_wdata[0];
      end
      if (word == WORD_SNOOP_EN) begin
        snoop_en <= cfg_wdata[1:0];
      end
    end
  end

  always_comb begin
    local_rdata = 32'd0;
    local_err   = 1'b0;
    case (word)
      WORD_ID:       local_rdata = {PART_NUMBER, MAJOR_REVISION, 4'd0, metal_revision};
      WORD_CTRL:     local_rdata = {31'd0, drain};
      WORD_SNOOP_EN: local_rdata = {30'd0, snoop_en};
      WORD_STATUS:   local_rdata = {29'd0, status};
      WORD_CONFIG:   local_rdata = CONFIG_VALUE;
      default:       local_err   = 1'b1;
    endcase
  end

  // --------------------------------------------------------------------------
  // Metal revision
  // --------------------------------------------------------------------------

  // A metal change that sets a bit moves its load from the low tie to the
  // high tie, and METAL_REVISION follows it
  for (genvar index = 0; index < 4; index++) begin : g_metal_revision
    iocb_revision_bit #(
      .VALUE (METAL_REVISION[index])
    ) u_bit (
      .value (metal_revision[index])
    );
  end

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------

  iocb_clock_gate u_result_gate (
    .clk        (root_clk),
    .enable     (finish),
    .test_mode  (test_mode),
    .force_open (force_open),
    .gated_clk  (result_clk)
  );

  // The APB side may still take the result for a few cycles after a core
  // reset begins, until it sees the acknowledge fall. The reset keeps the
  // read data and sets the error, so such an access ends with an error or
  // with the result from before the reset, never with the ingress's reset
  // values.
  always_ff @(posedge result_clk) begin
    if (!rst_n) begin
      ack_err   <= 1'b1;
    end else begin
      ack_rdata <= local_busy ? local_rdata : cfg_rdata;
      ack_err   <= local_busy ? local_err : cfg_err;
    end
  end

endmodule
