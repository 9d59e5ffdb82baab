// =============================================================================
// reset_x_tb.sv : control outputs known after each reset, from X
// =============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  // ---------------------------------------------------------------------------
  // Pins
  // ---------------------------------------------------------------------------
  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [23:0]  scan_in = '0;
  logic [23:0]  scan_out;

  logic         s_awvalid = 1'b0;
  logic         s_awready;
  logic [7:0]   s_awid = '0;
  logic [39:0]  s_awaddr = '0;
  logic [7:0]   s_awlen = '0;
  logic [2:0]   s_awsize = '0;
  logic [1:0]   s_awburst = '0;
  logic         s_awlock = 1'b0;
  logic [3:0]   s_awcache = '0;
  logic [2:0]   s_awprot = '0;
  logic [3:0]   s_awqos = '0;
  logic [3:0]   s_awregion = '0;
  logic [2:0]   s_awsnoop = '0;
  logic [1:0]   s_awdomain = '0;
  logic [1:0]   s_awbar = '0;
  logic         s_wvalid = 1'b0;
  logic         s_wready;
  logic [127:0] s_wdata = '0;
  logic [15:0]  s_wstrb = '0;
  logic         s_wlast = 1'b0;
  logic         s_bvalid;
  logic         s_bready = 1'b1;
  logic [7:0]   s_bid;
  logic [1:0]   s_bresp;

  logic         snp0_acvalid, snp1_acvalid;
  logic         snp0_acready = 1'b1, snp1_acready = 1'b1;
  logic [39:0]  snp0_acaddr, snp1_acaddr;
  logic [3:0]   snp0_acsnoop, snp1_acsnoop;
  logic [2:0]   snp0_acprot, snp1_acprot;
  logic         snp0_crvalid = 1'b0, snp1_crvalid = 1'b0;
  logic         snp0_crready, snp1_crready;
  logic [4:0]   snp0_crresp = '0, snp1_crresp = '0;
  logic         snp0_cdvalid = 1'b0, snp1_cdvalid = 1'b0;
  logic         snp0_cdready, snp1_cdready;
  logic [127:0] snp0_cddata = '0, snp1_cddata = '0;
  logic         snp0_cdlast = 1'b0, snp1_cdlast = 1'b0;

  logic         m_awvalid;
  logic         m_awready = 1'b1;
  logic [4:0]   m_awid;
  logic [39:0]  m_awaddr;
  logic [7:0]   m_awlen;
  logic [2:0]   m_awsize;
  logic [1:0]   m_awburst;
  logic         m_awlock;
  logic [3:0]   m_awcache;
  logic [2:0]   m_awprot;
  logic [3:0]   m_awqos;
  logic [3:0]   m_awregion;
  logic         m_wvalid;
  logic         m_wready = 1'b1;
  logic [127:0] m_wdata;
  logic [15:0]  m_wstrb;
  logic         m_wlast;
  logic         m_bvalid = 1'b0;
  logic         m_bready;
  logic [4:0]   m_bid = '0;
  logic [1:0]   m_bresp = '0;

  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [3:0]   apb_pstrb = '0;
  logic [2:0]   apb_pprot = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  iocb_top dut (.*);

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  // pclk drifts against clk so that the crossings see many phases
  always #0.625 clk = ~clk;

  initial begin
    #3.3;
    forever #5.015 pclk = ~pclk;
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  logic core_checked = 1'b0;
  logic apb_checked = 1'b0;
  int   unknown = 0;

  wire [12:0] core_controls = {s_awready, s_wready, s_bvalid,
                               snp0_acvalid, snp0_crready, snp0_cdready,
                               snp1_acvalid, snp1_crready, snp1_cdready,
                               m_awvalid, m_wvalid, m_wlast, m_bready};
  wire [1:0]  apb_controls = {apb_pready, apb_pslverr};

  always @(negedge clk)
    if (core_checked && $isunknown(core_controls)) begin
      if (unknown < 10)
        $display("%0.3f ns: core control outputs %b (s_awready .. m_bready)", $realtime, core_controls);
      unknown++;
    end

  always @(negedge pclk)
    if (apb_checked && $isunknown(apb_controls)) begin
      if (unknown < 10)
        $display("%0.3f ns: apb_pready %b apb_pslverr %b", $realtime, apb_pready, apb_pslverr);
      unknown++;
    end

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    @(posedge pclk);
    apb_psel    <= 1'b1;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= data;
    apb_pstrb   <= 4'hF;
    @(posedge pclk);
    apb_penable <= 1'b1;
    for (int wait_cycles = 0; wait_cycles < 64; wait_cycles++) begin
      @(posedge pclk);
      if (apb_pready === 1'b1)
        break;
    end
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // Minimum lengths of the specification: 32 clk cycles and 4 pclk cycles
  task automatic core_reset();
    rst_n <= 1'b0;
    repeat (32) @(posedge clk);
    rst_n <= 1'b1;
  endtask

  task automatic apb_reset();
    presetn <= 1'b0;
    repeat (4) @(posedge pclk);
    presetn <= 1'b1;
  endtask

  initial begin
    // The RTL's assertions wait for the reset to act, since their
    // disable condition is unknown while the synchronizers fill
    $assertoff(0, dut);

    // Both resets from X
    fork
      begin
        repeat (32) @(posedge clk);
        core_checked = 1'b1;
        $asserton(0, dut);
        rst_n <= 1'b1;
      end
      begin
        repeat (4) @(posedge pclk);
        apb_checked = 1'b1;
        presetn <= 1'b1;
      end
    join
    repeat (200) @(posedge clk);
    apb_access(1'b0, 12'h000, '0);
    apb_access(1'b1, 12'h008, 32'h3);
    apb_access(1'b1, 12'h004, 32'h0);
    apb_access(1'b0, 12'h00C, '0);
    apb_access(1'b0, 12'h7F0, '0);

    // Each reset alone
    core_reset();
    repeat (100) @(posedge clk);
    apb_access(1'b0, 12'h000, '0);
    apb_reset();
    repeat (10) @(posedge pclk);
    apb_access(1'b0, 12'h00C, '0);
    repeat (100) @(posedge clk);

    $display("RESET_X %s %0d unknown samples", unknown == 0 ? "PASS" : "FAIL", unknown);
    $finish;
  end

endmodule
