// ============================================================================
// iocb_south_port.sv
// ACE-Lite slave slices and W beat accounting
// ============================================================================

module iocb_south_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_next_n,
  input  logic         test_mode,
  input  logic         drain,
  output logic         idle,

  // Pins
  input  logic         s_awvalid,
  output logic         s_awready,
  input  logic [7:0]   s_awid,
  input  logic [39:0]  s_awaddr,
  input  logic [7:0]   s_awlen,
  input  logic [2:0]   s_awsize,
  input  logic [1:0]   s_awburst,
  input  logic         s_awlock,
  input  logic [3:0]   s_awcache,
  input  logic [2:0]   s_awprot,
  input  logic [3:0]   s_awqos,
  input  logic [3:0]   s_awregion,
  input  logic [2:0]   s_awsnoop,
  input  logic [1:0]   s_awdomain,
  input  logic [1:0]   s_awbar,
  input  logic         s_wvalid,
  output logic         s_wready,
  input  logic [127:0] s_wdata,
  input  logic [15:0]  s_wstrb,
  input  logic         s_wlast,
  output logic         s_bvalid,
  input  logic         s_bready,
  output logic [7:0]   s_bid,
  output logic [1:0]   s_bresp,

  // Ingress side
  output logic         ingress_awvalid,
  input  logic         ingress_awready,
  output logic [7:0]   ingress_awid,
  output logic [39:0]  ingress_awaddr,
  output logic [7:0]   ingress_awlen,
  output logic [2:0]   ingress_awsize,
  output logic [1:0]   ingress_awburst,
  output logic         ingress_awlock,
  output logic [3:0]   ingress_awcache,
  output logic [2:0]   ingress_awprot,
  output logic [3:0]   ingress_awqos,
  output logic [3:0]   ingress_awregion,
  output logic [2:0]   ingress_awsnoop,
  output logic [1:0]   ingress_awdomain,
  output logic [1:0]   ingress_awbar,
  output logic         ingress_wvalid,
  input  logic         ingress_wready,
  output logic [127:0] ingress_wdata,
  output logic [15:0]  ingress_wstrb,
  output logic         ingress_wlast,
  input  logic         ingress_bvalid,
  output logic         ingress_bready,
  input  logic [7:0]   ingress_bid,
  input  logic [1:0]   ingress_bresp
);

  localparam int AW_W   = 84;
  localparam int W_W    = 145;
  localparam int B_W    = 10;
  localparam int OWED_W = 16;

  logic              force_open;
  logic              root_enable;
  logic              root_clk;
  logic              aw_open;
  logic              w_open;
  logic              w_open_next;
  logic              aw_taken;
  logic              w_taken;
  logic              aw_with_data;
  logic              aw_owed_q;
  logic [7:0]        aw_len_q;
  logic              w_taken_q;
  logic              len_clk;
  logic [OWED_W-1:0] owed;
  logic [OWED_W-1:0] owed_now;
  logic              owed_many;
  logic              owed_one;
  logic              aw_busy;
  logic              w_busy;
  logic              b_busy;
  logic              aw_empty;
  logic              w_empty;
  logic              b_empty;
  logic [AW_W-1:0]   aw_in;
  logic [AW_W-1:0]   aw_out;
  logic [W_W-1:0]    w_out;
  logic [B_W-1:0]    b_out;

  assign force_open = ~rst_n;

  // --------------------------------------------------------------------------
  // Root clock gate
  // --------------------------------------------------------------------------

  // Also open in the cycle before reset, for the slices' pin-side flops
  assign root_enable = aw_busy | w_busy | b_busy | aw_owed_q | w_taken_q | ~rst_next_n;

  iocb_clock_gate u_root_gate (
    .clk        (clk),
    .enable     (root_enable),
    .test_mode  (test_mode),
    .force_open (force_open),
    .gated_clk  (root_clk)
  );

  // --------------------------------------------------------------------------
  // AW acceptance
  // --------------------------------------------------------------------------

  // Kept on the free-running clock so that a change of DRAIN is seen while
  // the port is idle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_open <= 1'b0;
    end else begin
      aw_open <= ~drain;
    end
  end

  // --------------------------------------------------------------------------
  // W beats owed to accepted AWs
  // --------------------------------------------------------------------------

  assign aw_taken     = s_awvalid & s_awready;
  assign w_taken      = s_wvalid & s_wready;
  assign aw_with_data = aw_taken & ~s_awbar[0];

  // Pin handshakes are registered before the count
  iocb_clock_gate u_len_gate (
    .clk        (root_clk),
    .enable     (aw_with_data),
    .test_mode  (test_mode),
    .force_open (force_open),
    .gated_clk  (len_clk)
  );

  always_ff @(posedge len_clk) begin
    aw_len_q <= s_awlen;
  end

  always_ff @(posedge root_clk) begin
    if (!rst_n) begin
      aw_owed_q <= 1'b0;
      w_taken_q <= 1'b0;
    end else begin
      aw_owed_q <= aw_with_data;
      w_taken_q <= w_taken;
    end
  end

  // owed trails the pins by one cycle, and owed_now adds the registered
  // handshakes back. The W slice therefore opens exactly while a beat is owed.
  assign owed_now  = owed + (aw_owed_q ? OWED_W'(aw_len_q) + 1'b1 : '0) - OWED_W'(w_taken_q);
  assign owed_many = (owed_now > OWED_W'(1));
  assign owed_one  = (owed_now == OWED_W'(1));

  assign w_open_next = aw_with_data | owed_many | (owed_one & ~w_taken);

  always_ff @(posedge root_clk) begin
    if (!rst_n) begin
      owed   <= '0;
      w_open <= 1'b0;
    end else begin
      owed   <= owed_now;
      w_open <= w_open_next;
    end
  end

  // --------------------------------------------------------------------------
  // Channel slices
  // --------------------------------------------------------------------------

  assign aw_in = {s_awid, s_awaddr, s_awlen, s_awsize, s_awburst, s_awlock,
                  s_awcache, s_awprot, s_awqos, s_awregion, s_awsnoop,
                  s_awdomain, s_awbar};

  iocb_port_slice #(
    .WIDTH (AW_W)
  ) u_aw_slice (
    .clk        (root_clk),
    .rst_n      (rst_n),
    .rst_next_n (rst_next_n),
    .test_mode  (test_mode),
    .force_open (force_open),
    .accept     (aw_open),
    .in_valid   (s_awvalid),
    .in_ready   (s_awready),
    .in_data    (aw_in),
    .out_valid  (ingress_awvalid),
    .out_ready  (ingress_awready),
    .out_data   (aw_out),
    .busy       (aw_busy),
    .empty      (aw_empty)
  );

  assign {ingress_awid, ingress_awaddr, ingress_awlen, ingress_awsize,
          ingress_awburst, ingress_awlock, ingress_awcache, ingress_awprot,
          ingress_awqos, ingress_awregion, ingress_awsnoop, ingress_awdomain,
          ingress_awbar} = aw_out;

  iocb_port_slice #(
    .WIDTH (W_W)
  ) u_w_slice (
    .clk        (root_clk),
    .rst_n      (rst_n),
    .rst_next_n (rst_next_n),
    .test_mode  (test_mode),
    .force_open (force_open),
    .accept     (w_open),
    .in_valid   (s_wvalid),
    .in_ready   (s_wready),
    .in_data    ({s_wdata, s_wstrb, s_wlast}),
    .out_valid  (ingress_wvalid),
    .out_ready  (ingress_wready),
    .out_data   (w_out),
    .busy       (w_busy),
    .empty      (w_empty)
  );

  assign {ingress_wdata, ingress_wstrb, ingress_wlast} = w_out;

  iocb_port_slice #(
    .WIDTH (B_W)
  ) u_b_slice (
    .clk        (root_clk),
    .rst_n      (rst_n),
    .rst_next_n (rst_next_n),
    .test_mode  (test_mode),
    .force_open (force_open),
    .accept     (1'b1),
    .in_valid   (ingress_bvalid),
    .in_ready   (ingress_bready),
    .in_data    ({ingress_bid, ingress_bresp}),
    .out_valid  (s_bvalid),
    .out_ready  (s_bready),
    .out_data   (b_out),
    .busy       (b_busy),
    .empty      (b_empty)
  );

  assign {s_bid, s_bresp} = b_out;

  // --------------------------------------------------------------------------
  // Idle status
  // --------------------------------------------------------------------------

  assign idle = aw_empty & w_empty & b_empty & ~w_open;

endmodule
