// ============================================================================
// iocb_east_port.sv
// Bank arbiter and AXI4 write master
// ============================================================================

module iocb_east_port
  import iocb_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         rst_next_n,
  input  logic                         test_mode,
  output logic                         idle,

  // Commit requests
  input  logic [NUM_BANKS-1:0]         cm_valid,
  input  logic [NUM_BANKS*TRK_W-1:0]   cm_trk,
  input  logic [NUM_BANKS*LADDR_W-1:0] cm_laddr,
  input  logic [NUM_BANKS*4-1:0]       cm_cache,
  input  logic [NUM_BANKS*3-1:0]       cm_prot,
  input  logic [NUM_BANKS*4-1:0]       cm_qos,
  input  logic [NUM_BANKS*4-1:0]       cm_region,
  output logic [NUM_BANKS-1:0]         cm_credit,

  // Line reads
  output logic [NUM_BANKS-1:0]         rd_req,
  input  logic [NUM_BANKS-1:0]         rd_valid,
  input  logic [NUM_BANKS*DATA_W-1:0]  rd_data,
  input  logic [NUM_BANKS*STRB_W-1:0]  rd_strb,
  input  logic [NUM_BANKS-1:0]         rd_last,

  // Completions
  output logic [NUM_BANKS-1:0]         done_valid,
  output logic [TRK_W-1:0]             done_trk,
  output logic [1:0]                   done_resp,

  // Pins
  output logic                         m_awvalid,
  input  logic                         m_awready,
  output logic [4:0]                   m_awid,
  output logic [39:0]                  m_awaddr,
  output logic [7:0]                   m_awlen,
  output logic [2:0]                   m_awsize,
  output logic [1:0]                   m_awburst,
  output logic                         m_awlock,
  output logic [3:0]                   m_awcache,
  output logic [2:0]                   m_awprot,
  output logic [3:0]                   m_awqos,
  output logic [3:0]                   m_awregion,
  output logic                         m_wvalid,
  input  logic                         m_wready,
  output logic [127:0]                 m_wdata,
  output logic [15:0]                  m_wstrb,
  output logic                         m_wlast,
  input  logic                         m_bvalid,
  output logic                         m_bready,
  input  logic [4:0]                   m_bid,
  input  logic [1:0]                   m_bresp
);

  localparam int CM_W    = TRK_W + LADDR_W + 15;
  localparam int AW_W    = CM_W + 2;
  localparam int RD_W    = DATA_W + STRB_W + 1;
  localparam int W_DEPTH = 9;

  logic                        force_open;
  logic                        root_enable;
  logic                        root_clk;
  logic                        done_clk;
  logic [NUM_BANKS-1:0]        head_valid;
  logic [NUM_BANKS*CM_W-1:0]   head_data;
  logic [NUM_BANKS-1:0]        grant;
  logic [NUM_BANKS-1:0]        queue_empty;
  logic                        aw_valid;
  logic                        aw_ready;
  logic [AW_W-1:0]             aw_data;
  logic [AW_W-1:0]             aw_out;
  logic                        aw_busy;
  logic                        aw_empty;
  logic                        arbiter_idle;
  logic [NUM_BANKS*RD_W-1:0]   read_bus;
  logic                        pair01_valid;
  logic [RD_W-1:0]             pair01_data;
  logic                        pair23_valid;
  logic [RD_W-1:0]             pair23_data;
  logic                        beat_valid;
  logic [RD_W-1:0]             beat_data;
  logic                        beat_sent;
  logic                        b_taken;
  logic [1:0]                  aw_bank;
  logic [TRK_W-1:0]            aw_trk;
  logic [LADDR_W-1:0]          aw_laddr;

  assign force_open = ~rst_n;

  // --------------------------------------------------------------------------
  // Root clock gate
  // --------------------------------------------------------------------------

  // Also open in the cycle before reset, for the pin-side flops
  assign root_enable = (|cm_valid) | ~(&queue_empty) | (|cm_credit) | aw_busy |
                       ~arbiter_idle | beat_valid | m_wvalid | m_bvalid |
                       (|done_valid) | ~rst_next_n;

  iocb_clock_gate u_root_gate (
    .clk        (clk),
    .enable     (root_enable),
    .test_mode  (test_mode),
    .force_open (force_open),
    .gated_clk  (root_clk)
  );

  // --------------------------------------------------------------------------
  // Commit queues
  // --------------------------------------------------------------------------

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    iocb_commit_queue #(
      .WIDTH (CM_W)
    ) u_commit_queue (
      .clk        (root_clk),
      .rst_n      (rst_n),
      .test_mode  (test_mode),
      .force_open (force_open),
      .push_valid (cm_valid[b]),
      .push_data  ({cm_trk[b*TRK_W +: TRK_W], cm_laddr[b*LADDR_W +: LADDR_W],
                    cm_cache[b*4 +: 4], cm_prot[b*3 +: 3], cm_qos[b*4 +: 4],
                    cm_region[b*4 +: 4]}),
      .head_valid (head_valid[b]),
      .head_data  (head_data[b*CM_W +: CM_W]),
      .pop        (grant[b]),
      .credit     (cm_credit[b]),
      .empty      (queue_empty[b])
    );

    assign read_bus[b*RD_W +: RD_W] = {rd_data[b*DATA_W +: DATA_W], rd_strb[b*STRB_W +: STRB_W], rd_last[b]};
  end

  // --------------------------------------------------------------------------
  // Arbiter
  // --------------------------------------------------------------------------

  iocb_bank_arbiter #(
    .CM_W    (CM_W),
    .W_SPACE (W_DEPTH)
  ) u_arbiter (
    .clk        (root_clk),
    .rst_n      (rst_n),
    .head_valid (head_valid),
    .head_data  (head_data),
    .grant      (grant),
    .aw_valid   (aw_valid),
    .aw_ready   (aw_ready),
    .aw_data    (aw_data),
    .rd_req     (rd_req),
    .beat_valid (beat_valid),
    .beat_last  (beat_data[0]),
    .beat_sent  (beat_sent),
    .idle       (arbiter_idle)
  );

  // --------------------------------------------------------------------------
  // AW channel
  // --------------------------------------------------------------------------

  iocb_port_slice #(
    .WIDTH (AW_W)
  ) u_aw_slice (
    .clk        (root_clk),
    .rst_n      (rst_n),
    .rst_next_n (rst_next_n),
    .test_mode  (test_mode),
    .force_open (force_open),
    .accept     (1'b1),
    .in_valid   (aw_valid),
    .in_ready   (aw_ready),
    .in_data    (aw_data),
    .out_valid  (m_awvalid),
    .out_ready  (m_awready),
    .out_data   (aw_out),
    .busy       (aw_busy),
    .empty      (aw_empty)
  );

  assign {aw_bank, aw_trk, aw_laddr, m_awcache, m_awprot, m_awqos, m_awregion} = aw_out;

  assign m_awid    = {aw_bank, aw_trk};
  assign m_awaddr  = {aw_laddr, aw_bank, 6'b0};
  assign m_awlen   = 8'd3;
  assign m_awsize  = 3'd4;
  assign m_awburst = 2'b01;
  assign m_awlock  = 1'b0;

  // --------------------------------------------------------------------------
  // W channel
  // --------------------------------------------------------------------------

  iocb_read_merge #(
    .WIDTH (RD_W)
  ) u_read_merge01 (
    .valid_a (rd_valid[0]),
    .data_a  (read_bus[0*RD_W +: RD_W]),
    .valid_b (rd_valid[1]),
    .data_b  (read_bus[1*RD_W +: RD_W]),
    .valid   (pair01_valid),
    .data    (pair01_data)
  );

  iocb_read_merge #(
    .WIDTH (RD_W)
  ) u_read_merge23 (
    .valid_a (rd_valid[2]),
    .data_a  (read_bus[2*RD_W +: RD_W]),
    .valid_b (rd_valid[3]),
    .data_b  (read_bus[3*RD_W +: RD_W]),
    .valid   (pair23_valid),
    .data    (pair23_data)
  );

  iocb_read_merge #(
    .WIDTH (RD_W)
  ) u_read_merge (
    .valid_a (pair01_valid),
    .data_a  (pair01_data),
    .valid_b (pair23_valid),
    .data_b  (pair23_data),
    .valid   (beat_valid),
    .data    (beat_data)
  );

  iocb_write_buffer #(
    .WIDTH (RD_W),
    .DEPTH (W_DEPTH)
  ) u_w_buffer (
    .clk        (root_clk),
    .rst_n      (rst_n),
    .rst_next_n (rst_next_n),
    .test_mode  (test_mode),
    .force_open (force_open),
    .in_valid   (beat_valid),
    .in_data    (beat_data),
    .out_valid  (m_wvalid),
    .out_ready  (m_wready),
    .out_data   ({m_wdata, m_wstrb, m_wlast}),
    .sent       (beat_sent)
  );

  // --------------------------------------------------------------------------
  // B routing
  // --------------------------------------------------------------------------

  // The banks take completions with no back-pressure, so one register stage
  // stands in for the slice here. m_bready is a flop that takes the reset a
  // cycle ahead.
  assign b_taken = m_bvalid & m_bready;

  always_ff @(posedge root_clk) begin
    m_bready <= rst_next_n;
  end

  always_ff @(posedge root_clk) begin
    if (!rst_n) begin
      done_valid <= '0;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        done_valid[b] <= b_taken & (m_bid[4:3] == 2'(b));
      end
    end
  end

  iocb_clock_gate u_done_gate (
    .clk        (root_clk),
    .enable     (b_taken),
    .test_mode  (test_mode),
    .force_open (force_open),
    .gated_clk  (done_clk)
  );

  always_ff @(posedge done_clk) begin
    done_trk  <= m_bid[TRK_W-1:0];
    done_resp <= m_bresp;
  end

  // --------------------------------------------------------------------------
  // Idle status
  // --------------------------------------------------------------------------

  assign idle = (&queue_empty) & aw_empty & arbiter_idle & ~(|done_valid);

endmodule
