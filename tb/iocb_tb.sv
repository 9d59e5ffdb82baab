// =============================================================================
// iocb_tb.sv : self-checking top-level testbench of iocb_top
// =============================================================================

`timescale 1ns/1ps

module iocb_tb;
  import iocb_tb_pkg::*;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------
  // pclk runs at 10.03 ns so that its phase drifts against clk. Its edges
  // lie 1 ps off the 5 ps grid of clk and of every test step timed from clk,
  // because a pclk edge in the same time step as one of them is taken in
  // either order.
  localparam realtime PCLK_PERIOD = 10.03;
  localparam realtime PCLK_START  = 3.301;
  localparam int      RST_CYCLES  = 32;
  localparam int      PRST_CYCLES = 4;

  // Core reset across an APB access, in steps finer than 1/8 pclk. The step
  // is a whole number of 5 ps, so rst_n keeps the 1 ps offset of the pclk
  // edge it is timed from and never falls on a clk edge.
  localparam realtime RESET_STEP            = 1.2;
  localparam real     APB_RESET_OKAY_CYCLES = 5.0;

  realtime clk_period = 1.25;
  logic    clk = 1'b0;
  logic    pclk = 1'b0;
  logic    rst_n = 1'b0;
  logic    presetn = 1'b0;
  logic    peer_rst_n = 1'b0;
  int      cycles = 0;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period))
      clk_period = period;
    forever begin
      #(clk_period / 2);
      clk = ~clk;
    end
  end

  initial begin
    #(PCLK_START);
    forever begin
      #(PCLK_PERIOD / 2);
      pclk = ~pclk;
    end
  end

  // ---------------------------------------------------------------------------
  // Bridge pins
  // ---------------------------------------------------------------------------
  logic [23:0]  scan_out;

  logic         s_awvalid;
  logic         s_awready;
  aw_t          s_aw;
  logic         s_wvalid;
  logic         s_wready;
  logic [127:0] s_wdata;
  logic [15:0]  s_wstrb;
  logic         s_wlast;
  logic         s_bvalid;
  logic         s_bready;
  logic [7:0]   s_bid;
  logic [1:0]   s_bresp;

  logic [1:0]        acvalid;
  logic [1:0]        acready;
  logic [1:0][39:0]  acaddr;
  logic [1:0][3:0]   acsnoop;
  logic [1:0][2:0]   acprot;
  logic [1:0]        crvalid;
  logic [1:0]        crready;
  logic [1:0][4:0]   crresp;
  logic [1:0]        cdvalid;
  logic [1:0]        cdready;
  logic [1:0][127:0] cddata;
  logic [1:0]        cdlast;

  logic         m_awvalid;
  logic         m_awready;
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
  logic         m_wready;
  logic [127:0] m_wdata;
  logic [15:0]  m_wstrb;
  logic         m_wlast;
  logic         m_bvalid;
  logic         m_bready;
  logic [4:0]   m_bid;
  logic [1:0]   m_bresp;

  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [3:0]   apb_pstrb;
  logic [2:0]   apb_pprot;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  iocb_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .pclk            (pclk),
    .presetn         (presetn),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (24'd0),
    .scan_out        (scan_out),
    .s_awvalid       (s_awvalid),
    .s_awready       (s_awready),
    .s_awid          (s_aw.id),
    .s_awaddr        (s_aw.addr),
    .s_awlen         (s_aw.len),
    .s_awsize        (s_aw.size),
    .s_awburst       (s_aw.burst),
    .s_awlock        (s_aw.lock),
    .s_awcache       (s_aw.cache),
    .s_awprot        (s_aw.prot),
    .s_awqos         (s_aw.qos),
    .s_awregion      (s_aw.region),
    .s_awsnoop       (s_aw.snoop),
    .s_awdomain      (s_aw.domain),
    .s_awbar         (s_aw.bar),
    .s_wvalid        (s_wvalid),
    .s_wready        (s_wready),
    .s_wdata         (s_wdata),
    .s_wstrb         (s_wstrb),
    .s_wlast         (s_wlast),
    .s_bvalid        (s_bvalid),
    .s_bready        (s_bready),
    .s_bid           (s_bid),
    .s_bresp         (s_bresp),
    .snp0_acvalid    (acvalid[0]),
    .snp0_acready    (acready[0]),
    .snp0_acaddr     (acaddr[0]),
    .snp0_acsnoop    (acsnoop[0]),
    .snp0_acprot     (acprot[0]),
    .snp0_crvalid    (crvalid[0]),
    .snp0_crready    (crready[0]),
    .snp0_crresp     (crresp[0]),
    .snp0_cdvalid    (cdvalid[0]),
    .snp0_cdready    (cdready[0]),
    .snp0_cddata     (cddata[0]),
    .snp0_cdlast     (cdlast[0]),
    .snp1_acvalid    (acvalid[1]),
    .snp1_acready    (acready[1]),
    .snp1_acaddr     (acaddr[1]),
    .snp1_acsnoop    (acsnoop[1]),
    .snp1_acprot     (acprot[1]),
    .snp1_crvalid    (crvalid[1]),
    .snp1_crready    (crready[1]),
    .snp1_crresp     (crresp[1]),
    .snp1_cdvalid    (cdvalid[1]),
    .snp1_cdready    (cdready[1]),
    .snp1_cddata     (cddata[1]),
    .snp1_cdlast     (cdlast[1]),
    .m_awvalid       (m_awvalid),
    .m_awready       (m_awready),
    .m_awid          (m_awid),
    .m_awaddr        (m_awaddr),
    .m_awlen         (m_awlen),
    .m_awsize        (m_awsize),
    .m_awburst       (m_awburst),
    .m_awlock        (m_awlock),
    .m_awcache       (m_awcache),
    .m_awprot        (m_awprot),
    .m_awqos         (m_awqos),
    .m_awregion      (m_awregion),
    .m_wvalid        (m_wvalid),
    .m_wready        (m_wready),
    .m_wdata         (m_wdata),
    .m_wstrb         (m_wstrb),
    .m_wlast         (m_wlast),
    .m_bvalid        (m_bvalid),
    .m_bready        (m_bready),
    .m_bid           (m_bid),
    .m_bresp         (m_bresp),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_pstrb       (apb_pstrb),
    .apb_pprot       (apb_pprot),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr)
  );

  // ---------------------------------------------------------------------------
  // Peers and checkers
  // ---------------------------------------------------------------------------
  logic [1:0] port_enable_shadow = 2'b11;
  logic       drain_shadow = 1'b1;

  // Fills of the clusters through the interconnect, and their changes
  logic [1:0]        fill_valid;
  logic [1:0][33:0]  fill_line;
  logic [1:0]        fill_done;
  logic [1:0][33:0]  fill_done_line;
  logic [1:0][511:0] fill_data;
  logic [1:0]        modify_valid;
  logic [1:0][33:0]  modify_line;
  logic [1:0][63:0]  modify_mask;
  logic [1:0][511:0] modify_data;
  logic [1:0]        evict_valid;
  logic [1:0]        evict_ready;
  logic [1:0][33:0]  evict_line;
  logic [1:0][511:0] evict_data;
  logic [1:0]        evict_dirty;

  iocb_tb_ace_master u_master (
    .clk(clk), .reset_n(peer_rst_n),
    .s_awvalid(s_awvalid), .s_awready(s_awready), .s_aw(s_aw),
    .s_wvalid(s_wvalid), .s_wready(s_wready), .s_wdata(s_wdata), .s_wstrb(s_wstrb), .s_wlast(s_wlast),
    .s_bvalid(s_bvalid), .s_bready(s_bready), .s_bid(s_bid), .s_bresp(s_bresp));

  iocb_tb_snoop_cluster #(.PORT(0)) u_cluster0 (
    .clk(clk), .reset_n(peer_rst_n),
    .acvalid(acvalid[0]), .acready(acready[0]), .acaddr(acaddr[0]), .acsnoop(acsnoop[0]), .acprot(acprot[0]),
    .crvalid(crvalid[0]), .crready(crready[0]), .crresp(crresp[0]),
    .cdvalid(cdvalid[0]), .cdready(cdready[0]), .cddata(cddata[0]), .cdlast(cdlast[0]),
    .fill_valid(fill_valid[0]), .fill_line(fill_line[0]),
    .fill_done(fill_done[0]), .fill_done_line(fill_done_line[0]), .fill_data(fill_data[0]),
    .modify_valid(modify_valid[0]), .modify_line(modify_line[0]), .modify_mask(modify_mask[0]),
    .modify_data(modify_data[0]),
    .evict_valid(evict_valid[0]), .evict_ready(evict_ready[0]), .evict_line(evict_line[0]),
    .evict_data(evict_data[0]), .evict_dirty(evict_dirty[0]));

  iocb_tb_snoop_cluster #(.PORT(1)) u_cluster1 (
    .clk(clk), .reset_n(peer_rst_n),
    .acvalid(acvalid[1]), .acready(acready[1]), .acaddr(acaddr[1]), .acsnoop(acsnoop[1]), .acprot(acprot[1]),
    .crvalid(crvalid[1]), .crready(crready[1]), .crresp(crresp[1]),
    .cdvalid(cdvalid[1]), .cdready(cdready[1]), .cddata(cddata[1]), .cdlast(cdlast[1]),
    .fill_valid(fill_valid[1]), .fill_line(fill_line[1]),
    .fill_done(fill_done[1]), .fill_done_line(fill_done_line[1]), .fill_data(fill_data[1]),
    .modify_valid(modify_valid[1]), .modify_line(modify_line[1]), .modify_mask(modify_mask[1]),
    .modify_data(modify_data[1]),
    .evict_valid(evict_valid[1]), .evict_ready(evict_ready[1]), .evict_line(evict_line[1]),
    .evict_data(evict_data[1]), .evict_dirty(evict_dirty[1]));

  iocb_tb_system_cache u_cache (
    .clk(clk), .reset_n(peer_rst_n), .core_rst_n(rst_n), .port_enable(port_enable_shadow),
    .s_awvalid(s_awvalid), .s_awready(s_awready), .s_aw(s_aw),
    .m_awvalid(m_awvalid), .m_awready(m_awready), .m_awid(m_awid), .m_awaddr(m_awaddr),
    .m_wvalid(m_wvalid), .m_wready(m_wready), .m_wdata(m_wdata), .m_wstrb(m_wstrb), .m_wlast(m_wlast),
    .m_bvalid(m_bvalid), .m_bready(m_bready), .m_bid(m_bid), .m_bresp(m_bresp),
    .acvalid(acvalid), .acready(acready), .acaddr(acaddr),
    .fill_valid(fill_valid), .fill_line(fill_line),
    .fill_done(fill_done), .fill_done_line(fill_done_line), .fill_data(fill_data),
    .evict_valid(evict_valid), .evict_ready(evict_ready), .evict_line(evict_line), .evict_data(evict_data),
    .evict_dirty(evict_dirty));

  iocb_tb_apb_master u_apb (
    .pclk(pclk), .presetn(presetn),
    .psel(apb_psel), .penable(apb_penable), .pwrite(apb_pwrite), .paddr(apb_paddr),
    .pwdata(apb_pwdata), .pstrb(apb_pstrb), .pprot(apb_pprot),
    .prdata(apb_prdata), .pready(apb_pready), .pslverr(apb_pslverr));

  // apb_prdata changes only in a cycle with apb_pready high, and holds its
  // value between transfers (interface notes, APB slave)
  logic [31:0] prdata_seen;
  logic        prdata_known = 1'b0;

  always @(posedge pclk) begin
    if (!presetn) begin
      prdata_known <= 1'b0;
    end else begin
      if (prdata_known && !apb_pready && apb_prdata !== prdata_seen)
        bench_error($sformatf("apb_prdata changed from %h to %h in a cycle without apb_pready",
                              prdata_seen, apb_prdata));
      prdata_seen  <= apb_prdata;
      prdata_known <= 1'b1;
    end
  end

  // Last rise of apb_pready, timed against a core reset
  realtime pready_rise = 0.0;

  always @(posedge apb_pready)
    pready_rise = $realtime;

  iocb_tb_scoreboard u_scoreboard (
    .clk(clk), .rst_n(rst_n), .peer_rst_n(peer_rst_n), .port_enable_shadow(port_enable_shadow), .drain_shadow(drain_shadow),
    .s_awvalid(s_awvalid), .s_awready(s_awready), .s_aw(s_aw),
    .s_wvalid(s_wvalid), .s_wready(s_wready), .s_wdata(s_wdata), .s_wstrb(s_wstrb), .s_wlast(s_wlast),
    .s_bvalid(s_bvalid), .s_bready(s_bready), .s_bid(s_bid), .s_bresp(s_bresp),
    .acvalid(acvalid), .acready(acready), .acaddr(acaddr), .acsnoop(acsnoop), .acprot(acprot),
    .crvalid(crvalid), .crready(crready), .crresp(crresp),
    .cdvalid(cdvalid), .cdready(cdready), .cddata(cddata), .cdlast(cdlast),
    .m_awvalid(m_awvalid), .m_awready(m_awready), .m_awid(m_awid), .m_awaddr(m_awaddr), .m_awlen(m_awlen),
    .m_awsize(m_awsize), .m_awburst(m_awburst), .m_awlock(m_awlock), .m_awcache(m_awcache),
    .m_awprot(m_awprot), .m_awqos(m_awqos), .m_awregion(m_awregion),
    .m_wvalid(m_wvalid), .m_wready(m_wready), .m_wdata(m_wdata), .m_wstrb(m_wstrb), .m_wlast(m_wlast),
    .m_bvalid(m_bvalid), .m_bready(m_bready), .m_bid(m_bid), .m_bresp(m_bresp),
    .fill_done(fill_done), .fill_done_line(fill_done_line), .fill_data(fill_data),
    .modify_valid(modify_valid), .modify_line(modify_line), .modify_mask(modify_mask),
    .modify_data(modify_data), .evict_valid(evict_valid), .evict_ready(evict_ready), .evict_line(evict_line),
    .evict_data(evict_data), .evict_dirty(evict_dirty));

  // ---------------------------------------------------------------------------
  // Run control
  // ---------------------------------------------------------------------------
  string       test_name = "random";
  int          seed = 1;
  int          watchdog_cycles = 20000;
  int          bridge_lines = 96;
  logic        refills_on = 1'b0;
  logic [31:0] random_state = 32'h2545_F491;

  // Every draw of the models and tests is a statement of its own, or the only
  // call in one. The simulators order the calls inside one expression
  // differently, and the sign-off simulator can evaluate both arms of a
  // conditional that holds a call.
  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic chance(int percent);
    return (random32() % 100) < percent;
  endfunction

  task automatic seed_models();
    random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    u_master.random_state = 32'h1234_5678 ^ (32'(seed) << 3);
    u_cluster0.random_state = 32'h0BAD_5EED ^ (32'(seed) << 5);
    u_cluster1.random_state = 32'h5EED_0BAD ^ (32'(seed) << 7);
    u_cache.random_state = 32'hCAFE_F00D ^ (32'(seed) << 9);
    u_cluster0.refill_state = 32'h0F11_0F11 ^ (32'(seed) << 11);
    u_cluster1.refill_state = 32'h0F11_1F11 ^ (32'(seed) << 13);
    u_cache.fill_state = 32'h0F11_CAFE ^ (32'(seed) << 15);
  endtask

  always @(posedge clk) begin
    cycles++;
    if (cycles > watchdog_cycles) begin
      bench_error($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
      finish_run();
    end
  end

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycles);
    if (u_scoreboard.latency_checked > 0) begin
      $display("FIGURE snoop_to_aw_max_cycles %0d", u_scoreboard.latency_worst);
      $display("FIGURE snoop_to_aw_gross_max_cycles %0d", u_scoreboard.latency_gross_worst);
    end
    $display("FIGURE snoop_to_aw_lines %0d", u_scoreboard.latency_checked);
    $display("FIGURE snoop_to_aw_dirty_lines %0d", u_scoreboard.latency_dirty);
    $display("FIGURE snoop_to_aw_cd_before_cr_lines %0d", u_scoreboard.latency_early_cd);
    $display("FIGURE snoop_to_aw_stalled_lines %0d", u_scoreboard.latency_stalled);
    $display("FIGURE snoop_to_aw_behind_two_lines %0d", u_scoreboard.latency_behind_two);
    $display("FIGURE downstream_lines %0d", u_scoreboard.downstream_lines);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", error_count);
    end
    $finish;
  endtask

  // Test steps run on the falling edge of clk. The models act on the rising
  // edge, and see each step at the next one in either simulator.
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  task automatic power_on();
    rst_n = 1'b0;
    peer_rst_n = 1'b0;
    presetn = 1'b0;
    drain_shadow = 1'b1;
    port_enable_shadow = 2'b11;
    #(0.4);
    fork
      begin
        #(RST_CYCLES * clk_period);
        rst_n = 1'b1;
        peer_rst_n = 1'b1;
      end
      begin
        #(PRST_CYCLES * PCLK_PERIOD);
        presetn = 1'b1;
      end
    join
  endtask

  // Core reset at its minimum length, placed between clock edges
  task automatic core_reset(input logic with_peers);
    #(0.3 * clk_period);
    rst_n = 1'b0;
    if (with_peers)
      peer_rst_n = 1'b0;
    drain_shadow = 1'b1;
    port_enable_shadow = 2'b11;
    #(RST_CYCLES * clk_period);
    rst_n = 1'b1;
    peer_rst_n = 1'b1;
  endtask

  // APB reset placed between pclk edges
  task automatic apb_reset();
    @(posedge pclk);
    #(0.37 * PCLK_PERIOD);
    presetn = 1'b0;
    #(PRST_CYCLES * PCLK_PERIOD);
    presetn = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Register access
  // ---------------------------------------------------------------------------
  task automatic register_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                                 input logic [3:0] strobe, output logic [31:0] rdata,
                                 output logic slverr, output logic cut);
    logic [1:0] enable_after;

    // The register changes somewhere inside the access, so the shadows take
    // a cleared DRAIN or a disabled port from its start and the opposite from its end.
    enable_after = port_enable_shadow;
    if (write && addr == REG_CTRL && strobe[0] && !wdata[0])
      drain_shadow = 1'b0;
    if (write && addr == REG_SNOOP_EN && strobe[0]) begin
      enable_after = wdata[1:0];
      port_enable_shadow = port_enable_shadow & wdata[1:0];
    end
    u_apb.access(write, addr, wdata, strobe, rdata, slverr, cut);
    if (write && addr == REG_CTRL && strobe[0] && wdata[0])
      drain_shadow = 1'b1;
    if (write && addr == REG_SNOOP_EN && strobe[0] && !slverr && !cut)
      port_enable_shadow = enable_after;
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    logic [31:0] rdata;
    logic        slverr;
    logic        cut;
    register_access(1'b1, addr, data, strobe, rdata, slverr, cut);
    if (slverr || cut)
      bench_error($sformatf("APB write of %h to %h failed (pslverr %b)", data, addr, slverr));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    logic slverr;
    logic cut;
    register_access(1'b0, addr, 32'd0, 4'h0, data, slverr, cut);
    if (slverr || cut)
      bench_error($sformatf("APB read of %h failed (pslverr %b)", addr, slverr));
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask = '1);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (expected & mask))
      bench_error($sformatf("register %h reads %h, expected %h (mask %h)", addr, data, expected, mask));
  endtask

  task automatic reg_unmapped(input logic [11:0] addr);
    logic [31:0] data;
    logic        slverr;
    logic        cut;
    register_access(1'b0, addr, 32'd0, 4'h0, data, slverr, cut);
    if (slverr !== 1'b1 || data !== 32'd0)
      bench_error($sformatf("unmapped read of %h: pslverr %b data %h, expected 1 and 0", addr, slverr, data));
    register_access(1'b1, addr, 32'hFFFF_FFFF, 4'hF, data, slverr, cut);
    if (slverr !== 1'b1)
      bench_error($sformatf("unmapped write of %h: pslverr %b, expected 1", addr, slverr));
  endtask

  // Software set-up after every core reset, retried while the core is still in reset
  task automatic core_setup(input logic [1:0] enable = 2'b11);
    logic [31:0] rdata;
    logic        slverr;
    logic        cut;
    int          tries;
    tries = 0;
    do begin
      register_access(1'b1, REG_SNOOP_EN, {30'd0, enable}, 4'hF, rdata, slverr, cut);
      tries++;
    end while ((slverr || cut) && tries < 16);
    if (slverr || cut)
      bench_error("SNOOP_EN write still refused 16 accesses after the core reset");
    reg_write(REG_CTRL, 32'd0);
  endtask

  // ID polled until it reads without pslverr, as software does after a core reset
  task automatic poll_id();
    logic [31:0] data;
    logic        slverr;
    logic        cut;
    int          tries;
    tries = 0;
    do begin
      register_access(1'b0, REG_ID, 32'd0, 4'h0, data, slverr, cut);
      tries++;
    end while ((slverr || cut) && tries < 16);
    if (slverr || cut || data !== ID_VALUE)
      bench_error($sformatf("ID reads %h (pslverr %b) after %0d polls", data, slverr, tries));
  endtask

  // STATUS read, judged against the traffic seen at the pins during the access
  task automatic status_read(output logic [31:0] status);
    int quiet_before;
    quiet_before = u_scoreboard.edge_count - u_scoreboard.last_activity_edge;
    u_scoreboard.start_window();
    reg_read(REG_STATUS, status);
    if (status[0] && u_scoreboard.window_min_outstanding > 0)
      bench_error($sformatf("STATUS.BRIDGE_IDLE is 1 while %0d writes were outstanding throughout the read",
                            u_scoreboard.window_min_outstanding));
    for (int port = 0; port < 2; port++)
      if (status[1 + port] && u_scoreboard.window_min_port_busy[port] > 0)
        bench_error($sformatf("STATUS.PORT%0d_IDLE is 1 while a snoop on that port was waiting throughout the read", port));
    if (quiet_before > 16 && u_scoreboard.last_activity_edge < u_scoreboard.window_start_edge
        && u_scoreboard.window_max_outstanding == 0 && status[2:0] != 3'b111)
      bench_error($sformatf("STATUS reads %h while the bridge had no traffic at all", status));
    if (status[31:3] != 0)
      bench_error($sformatf("STATUS reads %h, reserved bits set", status));
  endtask

  // OUTSTANDING read during traffic, bounded by the writes open at the pins
  task automatic outstanding_read();
    logic [31:0] data;
    u_scoreboard.start_window();
    reg_read(REG_OUTSTANDING, data);
    if (data > 32'(u_scoreboard.window_max_outstanding))
      bench_error($sformatf("OUTSTANDING reads %0d, at most %0d writes were open at the pins",
                            data, u_scoreboard.window_max_outstanding));
    if (data == 0 && u_scoreboard.window_min_outstanding >= 6)
      bench_error($sformatf("OUTSTANDING reads 0 while at least %0d writes were open at the pins",
                            u_scoreboard.window_min_outstanding));
  endtask

  task automatic poll_status(input int bit_index, input int limit);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      status_read(status);
      polls++;
    end while (!status[bit_index] && polls < limit);
    if (!status[bit_index])
      bench_error($sformatf("STATUS bit %0d still 0 after %0d polls", bit_index, limit));
  endtask

  task automatic check_identity();
    logic [31:0] data;
    reg_read(REG_ID, data);
    if (data[31:16] !== PART_NUMBER)
      bench_error($sformatf("ID reads %h: part number %h, expected %h", data, data[31:16], PART_NUMBER));
    if (data[15:8] !== MAJOR_REVISION)
      bench_error($sformatf("ID reads %h: major revision %h, expected %h", data, data[15:8], MAJOR_REVISION));
    if (data[3:0] !== METAL_REVISION)
      bench_error($sformatf("ID reads %h: metal revision %h, expected %h", data, data[3:0], METAL_REVISION));
    if (data[7:4] !== 4'h0)
      bench_error($sformatf("ID reads %h: bits 7 to 4 are not 0", data));
    $display("ID reads %h: part %h, major revision %0d, metal revision %0d", data, data[31:16], data[15:8], data[3:0]);
    reg_read(REG_CONFIG, data);
    if (data[15:8] != 8'd4 || data[23:16] != 8'd8 || data[31:24] != 8'd0 || data[7:0] < 12 || data[7:0] > 24)
      bench_error($sformatf("CONFIG reads %h", data));
    $display("CONFIG reads %h: %0d lines per bank", data, data[7:0]);
    bridge_lines = 4 * int'(data[7:0]);
    reg_expect(REG_CTRL, 32'h1);
    reg_expect(REG_SNOOP_EN, 32'h3);
    reg_expect(REG_OUTSTANDING, 32'h0);
    reg_expect(REG_ERRORS, 32'h0);
  endtask

  // Counters and status of a quiet bridge
  task automatic check_quiet_registers();
    logic [31:0] status;
    reg_expect(REG_OUTSTANDING, 32'h0);
    reg_expect(REG_ERRORS, 32'(u_scoreboard.error_responses > 65535 ? 65535 : u_scoreboard.error_responses));
    status_read(status);
    if (status[2:0] != 3'b111)
      bench_error($sformatf("STATUS reads %h on a quiet bridge", status));
  endtask

  task automatic wait_quiet(input int limit);
    int waited;
    waited = 0;
    while (!(u_master.idle() && u_scoreboard.quiet() && u_cluster0.idle() && u_cluster1.idle() && u_cache.idle())
           && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit)
      bench_error($sformatf("traffic not finished %0d cycles after the last request (%0d writes outstanding)",
                            limit, u_scoreboard.outstanding));
  endtask

  // ---------------------------------------------------------------------------
  // Write builders
  // ---------------------------------------------------------------------------
  function automatic aw_t with_attributes(aw_t aw);
    aw.cache = 4'(random32());
    aw.prot = 3'(random32());
    aw.qos = 4'(random32());
    aw.region = 4'(random32());
    aw.domain = chance(50) ? 2'b01 : 2'b10;
    return aw;
  endfunction

  // Full-line writes: 0 WriteUnique with partial strobes, 1 WriteUnique full, 2 WriteLineUnique
  task automatic push_line(input logic [39:0] addr, input int flavour, input int w_mode = W_WITH_AW);
    aw_t aw;
    logic [1:0] burst;
    burst = chance(25) ? BURST_WRAP : BURST_INCR;
    aw = with_attributes(make_aw(8'(random32()), {addr[39:6], 6'd0}, 8'd3, 3'd4, burst, flavour == 2 ? 3'b001 : 3'b000));
    u_master.push(aw, flavour == 0 ? STROBE_PARTIAL : STROBE_FULL, w_mode);
  endtask

  function automatic aw_t random_unique(logic [39:0] line_addr, logic [7:0] id);
    aw_t aw;
    int size;
    int bytes;
    int offset;
    int max_len;
    int lens[4];
    size = int'(random32() % 5);
    bytes = 1 << size;
    aw = with_attributes(make_aw(id, line_addr, 8'd0, 3'(size), BURST_INCR, 3'b000));
    if (chance(30) && size < 4 || chance(15)) begin
      lens = '{1, 3, 7, 15};
      do
        aw.len = 8'(lens[random32() % 4]);
      while (bytes * (int'(aw.len) + 1) > 64);
      aw.burst = BURST_WRAP;
      offset = int'(random32() % 64) & ~(bytes - 1);
      aw.addr = line_addr | 40'(offset);
    end else begin
      offset = int'(random32() % 64);
      max_len = (64 - (offset & ~(bytes - 1))) / bytes - 1;
      if (max_len > 15)
        max_len = 15;
      aw.len = 8'(random32() % (max_len + 1));
      aw.addr = line_addr | 40'(offset);
    end
    aw.lock = chance(10);
    return aw;
  endfunction

  function automatic aw_t illegal_write(int kind, logic [39:0] line_addr, logic [7:0] id);
    aw_t aw;
    aw = with_attributes(make_aw(id, line_addr, 8'd3, 3'd4, BURST_INCR, 3'b000));
    case (kind)
      0:  aw.domain = 2'b00;
      1:  aw.domain = 2'b11;
      2:  aw.snoop = 3'b010;
      3:  aw.snoop = 3'b011;
      4:  aw.snoop = 3'b101;
      5:  begin aw.snoop = 3'b001; aw.domain = 2'b00; end
      6:  aw.addr = line_addr | 40'h30;
      7:  begin aw.addr = line_addr | 40'h08; aw.len = 8'd15; aw.size = 3'd2; end
      8:  begin aw.len = 8'd7; aw.burst = BURST_WRAP; end
      9:  begin aw.len = 8'd1; aw.burst = BURST_FIXED; end
      10: begin aw.len = 8'd16; aw.size = 3'd0; end
      11: begin aw.len = 8'd0; aw.size = 3'd5; end
      12: begin aw.snoop = 3'b001; aw.len = 8'd1; end
      13: begin aw.snoop = 3'b001; aw.burst = BURST_WRAP; aw.addr = line_addr | 40'h10; end
      14: begin aw.snoop = 3'b001; aw.len = 8'd7; aw.size = 3'd3; end
      15: begin aw.snoop = 3'b001; aw.burst = BURST_FIXED; end
      16: begin aw.len = 8'd0; aw.size = 3'd7; end
      default: begin aw.len = 8'd63; aw.size = 3'd0; end
    endcase
    if (classify(aw) != KIND_ILLEGAL)
      bench_error($sformatf("testbench: illegal write class %0d is legal", kind));
    return aw;
  endfunction

  localparam int ILLEGAL_CLASSES = 18;

  // ---------------------------------------------------------------------------
  // Common start
  // ---------------------------------------------------------------------------
  task automatic start_bridge();
    power_on();
    wait_cycles(4);
    check_identity();
    core_setup();
    reg_expect(REG_CTRL, 32'h0);
  endtask

  task automatic finish_test(input int limit = 4000);
    wait_quiet(limit);
    write_back_lines();
    check_quiet_registers();
    if (u_scoreboard.b_order.size() != 0 || u_scoreboard.live.size() != 0)
      bench_error("writes left without a B at the end of the test");
    check_system_cache();
  endtask

  // The clusters give back every line that they changed, as evictions
  // outside the bridge, so that the image check covers these lines as well.
  // The system cache model takes each only while no write of its line is
  // open, and the scoreboard checks it against its own reference.
  task automatic write_back_lines();
    int waited;
    int evicted;
    evicted = u_scoreboard.lines_evicted;
    waited = 0;
    u_cluster0.write_back = 1'b1;
    u_cluster1.write_back = 1'b1;
    while ((u_cluster0.changed_lines() > 0 || u_cluster1.changed_lines() > 0 || u_cluster0.evict_valid
            || u_cluster1.evict_valid) && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    u_cluster0.write_back = 1'b0;
    u_cluster1.write_back = 1'b0;
    if (waited >= 2000)
      bench_error($sformatf("write-back: the clusters still hold %0d and %0d changed lines after 2000 cycles",
                            u_cluster0.changed_lines(), u_cluster1.changed_lines()));
    if (u_scoreboard.changed_copies() > 0)
      bench_error($sformatf("write-back: the reference still has %0d changed lines in the clusters",
                            u_scoreboard.changed_copies()));
    $display("write-back: %0d changed lines evicted, %0d in all", u_scoreboard.lines_evicted - evicted,
             u_scoreboard.lines_evicted);
  endtask

  // Every line of the system cache against the reference image
  task automatic check_system_cache();
    int mismatches;
    mismatches = 0;
    foreach (u_cache.memory[line])
      if (!u_scoreboard.image.exists(line)) begin
        bench_error($sformatf("system cache: line %h written, but not in the reference", {line, 6'd0}));
        mismatches++;
      end else if (u_cache.memory[line] !== u_scoreboard.image[line]) begin
        for (int position = 0; position < 64; position++)
          if (u_cache.memory[line][8*position +: 8] !== u_scoreboard.image[line][8*position +: 8]) begin
            bench_error($sformatf("system cache: line %h byte %0d is %h, the reference holds %h", {line, 6'd0},
                                  position, u_cache.memory[line][8*position +: 8],
                                  u_scoreboard.image[line][8*position +: 8]));
            break;
          end
        mismatches++;
      end
    foreach (u_scoreboard.image[line])
      if (!u_cache.memory.exists(line)) begin
        bench_error($sformatf("system cache: line %h of the reference never written", {line, 6'd0}));
        mismatches++;
      end
    if (mismatches == 0)
      $display("system cache: %0d lines equal to the reference", u_scoreboard.image.size());
    else
      $display("system cache: %0d of %0d lines differ from the reference", mismatches, u_scoreboard.image.size());
  endtask

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------
  task automatic test_idle();
    realtime start_time;
    start_bridge();
    wait_cycles(200);
    start_time = $realtime;
    $display("FIGURE idle_start_ns %0.1f", start_time);
    u_scoreboard.start_window();
    wait_cycles(1600);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    if (u_scoreboard.last_activity_edge >= u_scoreboard.window_start_edge)
      bench_error("idle: the bridge drove a valid during the idle window");
    check_quiet_registers();
    reg_expect(REG_ID, ID_VALUE);

    // Single lines after long idle gaps, each met by stopped root clocks
    for (int bank = 0; bank < 4; bank++) begin
      wait_cycles(300);
      push_line(40'h04_0000_0000 + 40'(bank) * 64 + 40'(bank) * 40'h1000, bank % 3);
      wait_quiet(1000);
      if (u_scoreboard.downstream_lines != bank + 1)
        bench_error($sformatf("idle: %0d lines written downstream after %0d single writes",
                              u_scoreboard.downstream_lines, bank + 1));
    end
    finish_test();
  endtask

  task automatic test_sustained();
    logic [39:0] base;
    int lines;
    int start_beats;
    int start_lines;
    int window;
    int beats;
    int flavour;
    base = 40'h01_2340_0000;
    lines = 352;
    window = 768;
    watchdog_cycles = 6000;
    u_cluster0.round_trip = 366;
    u_cluster1.round_trip = 366;
    u_cluster0.dirty_percent = 25;
    u_cluster1.dirty_percent = 25;
    u_cache.latency = 64;
    start_bridge();
    for (int line = 0; line < lines; line++) begin
      flavour = int'(random32() % 3);
      push_line(base + 40'(line) * 64, flavour, chance(50) ? W_WITH_AW : W_AHEAD);
    end
    while (u_master.w_beats_sent < 512)
      @(negedge clk);
    start_beats = u_master.w_beats_sent;
    start_lines = u_cache.writes;
    $display("FIGURE sustained_start_ns %0.1f", $realtime);
    wait_cycles(window);
    $display("FIGURE sustained_downstream_beats_per_cycle %0.3f", real'(4 * (u_cache.writes - start_lines)) / real'(window));
    $display("FIGURE sustained_end_ns %0.1f", $realtime);
    beats = u_master.w_beats_sent - start_beats;
    $display("FIGURE sustained_beats_per_cycle %0.3f", real'(beats) / real'(window));
    if (beats < window)
      bench_error($sformatf("sustained: %0d W beats in %0d cycles, below one per cycle", beats, window));
    finish_test();
  endtask

  task automatic test_small_writes();
    logic [39:0] base;
    int writes;
    int start_accepted;
    int window;
    int accepted;
    aw_t aw;
    base = 40'h02_0000_0000;
    writes = 480;
    window = 600;
    watchdog_cycles = 20000;
    u_cluster0.round_trip = 150;
    u_cluster1.round_trip = 150;
    u_cluster0.dirty_percent = 20;
    u_cluster1.dirty_percent = 20;
    start_bridge();
    for (int index = 0; index < writes; index++) begin
      logic [39:0] addr;
      logic        single;
      int          offset;
      addr = base + 40'(index) * 64;
      single = chance(50);
      offset = int'(random32() % (single ? 4 : 3));
      aw = make_aw(8'(index), addr | 40'(offset) * 16, single ? 8'd0 : 8'd1, 3'd4, BURST_INCR, 3'b000);
      aw = with_attributes(aw);
      u_master.push(aw, chance(50) ? STROBE_FULL : STROBE_PARTIAL, W_WITH_AW);
    end
    while (u_scoreboard.accepted < 240)
      @(negedge clk);
    start_accepted = u_scoreboard.accepted;
    wait_cycles(window);
    accepted = u_scoreboard.accepted - start_accepted;
    $display("FIGURE small_write_cycles_per_write %0.2f", real'(window) / real'(accepted));
    if (4 * accepted < window - 4)
      bench_error($sformatf("small writes: %0d writes in %0d cycles, fewer than one every four cycles", accepted, window));
    finish_test();
    narrow_bursts(40'h02_1000_0000);
    finish_test();
  endtask

  // ---------------------------------------------------------------------------
  // Queues filled to their depth
  // ---------------------------------------------------------------------------
  function automatic int snoops_waiting(input int port);
    return port == 0 ? u_cluster0.response_queue.size() : u_cluster1.response_queue.size();
  endfunction

  task automatic set_hold_cr(input int port, input logic hold);
    if (port == 0)
      u_cluster0.hold_cr = hold;
    else
      u_cluster1.hold_cr = hold;
  endtask

  // Snoop address back-pressure: the cluster takes one AC address in about
  // twenty cycles, so the port's snoop queue in the ingress stays full while
  // lines keep coming, with its pointers passing every entry.
  task automatic ac_backpressure(input int port, input logic [39:0] base);
    if (port == 0)
      u_cluster0.acready_percent = 5;
    else
      u_cluster1.acready_percent = 5;
    for (int index = 0; index < 48; index++)
      push_line(base + 40'(index) * 64, index % 3);
    finish_test(8000);
    u_cluster0.acready_percent = 100;
    u_cluster1.acready_percent = 100;
  endtask

  // The cluster holds every CR while writes keep coming, until each line of
  // the bridge waits on its port. The order store of the port then holds a
  // snoop for every line, with its pointers wrapping, and the ingress must
  // take no further AW. The held answers then come back in AC order.
  task automatic order_store_full(input int port, input logic [39:0] base);
    logic [31:0] status;
    int          accepted;
    int          waited;
    set_hold_cr(port, 1'b1);
    for (int index = 0; index < bridge_lines + 40; index++)
      push_line(base + 40'(index) * 64, index % 3, chance(50) ? W_WITH_AW : W_AHEAD);

    waited = 0;
    while (snoops_waiting(port) < bridge_lines && waited < 3000) begin
      @(negedge clk);
      waited++;
    end
    if (snoops_waiting(port) != bridge_lines)
      bench_error($sformatf("full queues: %0d snoops wait on port %0d, expected %0d",
                            snoops_waiting(port), port, bridge_lines));

    // Held at full
    accepted = u_scoreboard.accepted;
    wait_cycles(200);
    if (u_scoreboard.accepted != accepted || snoops_waiting(port) != bridge_lines)
      bench_error($sformatf("full queues: %0d AWs taken and %0d snoops waiting on port %0d while every line was held",
                            u_scoreboard.accepted - accepted, snoops_waiting(port), port));
    reg_expect(REG_OUTSTANDING, 32'(bridge_lines));
    status_read(status);
    if (status[1 + port] || status[0])
      bench_error($sformatf("full queues: STATUS reads %h with every line waiting on port %0d", status, port));

    set_hold_cr(port, 1'b0);
    finish_test(8000);
  endtask

  // The downstream W channel stops for long stretches and lets a few beats
  // through between them, so that a line read is started with five beats
  // still in the W buffer and the buffer reaches its nine places.
  task automatic w_buffer_full(input logic [39:0] base);
    for (int index = 0; index < 64; index++)
      push_line(base + 40'(index) * 64, index % 3);
    for (int burst = 0; burst < 48; burst++) begin
      u_cache.wready_percent = 0;
      wait_cycles(24);
      u_cache.wready_percent = 100;
      wait_cycles(1 + burst % 4);
    end
    u_cache.wready_percent = 100;
    finish_test(8000);
  endtask

  // Answers released together after both clusters held them, so that CR
  // and CD come back to back on both ports
  task automatic cr_burst(input logic [39:0] base);
    u_cluster0.hold_cr = 1'b1;
    u_cluster1.hold_cr = 1'b1;
    for (int index = 0; index < 32; index++)
      push_line(base + 40'(index) * 64, index % 3);
    wait_cycles(400);
    u_cluster0.hold_cr = 1'b0;
    u_cluster1.hold_cr = 1'b0;
    finish_test(8000);
  endtask

  task automatic test_full_queues();
    logic [39:0] base;
    watchdog_cycles = 40000;
    base = 40'h0A_0000_0000;
    u_cluster0.round_trip = 20;
    u_cluster1.round_trip = 20;
    start_bridge();

    ac_backpressure(1, base);
    ac_backpressure(0, base + 40'h1_0000);
    order_store_full(1, base + 40'h2_0000);
    order_store_full(0, base + 40'h3_0000);
    w_buffer_full(base + 40'h4_0000);
    cr_burst(base + 40'h5_0000);
  endtask

  // Narrow bursts of sizes 0 to 3 from every start offset. INCR bursts end
  // on the last byte of the line, and one beat longer they cross it. WRAP
  // bursts of every length start on aligned offsets spread over the line.
  task automatic narrow_bursts(input logic [39:0] base);
    aw_t aw;
    int  bytes;
    int  aligned;
    int  beats;
    int  index;
    int  lens[4];
    lens = '{1, 3, 7, 15};
    index = 0;
    for (int size = 0; size < 4; size++) begin
      bytes = 1 << size;
      for (int offset = 0; offset < 64; offset++) begin
        aligned = offset & ~(bytes - 1);
        beats = (64 - aligned) / bytes;

        // INCR to the line end and past it
        for (int extra = 0; extra < 2; extra++)
          if (beats + extra <= 16) begin
            aw = make_aw(8'(index), base + 40'(index) * 64 + 40'(offset), 8'(beats + extra - 1), 3'(size),
                         BURST_INCR, 3'b000);
            u_master.push(with_attributes(aw), index % 3 == 0 ? STROBE_FULL : STROBE_PARTIAL, index % 3);
            index++;
          end

        // Short INCR inside the line
        if (beats > 1) begin
          aw = make_aw(8'(index), base + 40'(index) * 64 + 40'(offset), 8'((offset + size) % (beats > 4 ? 4 : beats)),
                       3'(size), BURST_INCR, 3'b000);
          u_master.push(with_attributes(aw), STROBE_FULL, index % 3);
          index++;
        end

        // WRAP of every legal length
        if (offset % bytes == 0 && (offset / bytes + size) % 3 == 0)
          foreach (lens[position])
            if (bytes * (lens[position] + 1) <= 64) begin
              aw = make_aw(8'(index), base + 40'(index) * 64 + 40'(offset), 8'(lens[position]), 3'(size),
                           BURST_WRAP, 3'b000);
              u_master.push(with_attributes(aw), index % 2 == 0 ? STROBE_FULL : STROBE_PARTIAL, index % 3);
              index++;
            end
        while (u_master.pending() > 8)
          @(negedge clk);
      end
    end
    $display("narrow bursts: %0d writes of sizes 0 to 3", index);
  endtask

  task automatic test_random();
    logic [39:0] base;
    logic [39:0] illegal_base;
    int writes;
    logic [31:0] status;
    base = 40'h03_0000_0000 + 40'(seed) * 40'h1_0000;
    illegal_base = 40'h05_0000_0000;
    writes = 260;
    watchdog_cycles = cycles + 12000;
    u_master.aw_gap_percent = 20;
    u_master.w_gap_percent = 20;
    u_master.bready_percent = 70;
    for (int port = 0; port < 2; port++) begin
      if (port == 0) begin
        u_cluster0.round_trip = 20 + int'(random32() % 40);
        u_cluster0.round_trip_jitter = 30;
        u_cluster0.acready_percent = 70;
        u_cluster0.cd_gap_percent = 20;
        u_cluster0.error_percent = 3;
        u_cluster0.cd_before_cr_percent = 30;
      end else begin
        u_cluster1.round_trip = 20 + int'(random32() % 40);
        u_cluster1.round_trip_jitter = 30;
        u_cluster1.acready_percent = 70;
        u_cluster1.cd_gap_percent = 20;
        u_cluster1.error_percent = 3;
        u_cluster1.cd_before_cr_percent = 30;
      end
    end
    u_cache.awready_percent = 70;
    u_cache.wready_percent = 70;
    u_cache.latency = 16;
    u_cache.latency_jitter = 60;
    u_cache.slverr_percent = 3;
    u_cache.decerr_percent = 2;
    start_bridge();
    fork
      begin
        for (int index = 0; index < writes; index++) begin
          int choice;
          int flavour;
          int strobe_mode;
          logic [39:0] line_addr;
          logic [7:0] id;
          aw_t aw;
          line_addr = base + 40'(random32() % 20) * 64;
          id = 8'(random32() % 4) << 6;
          id |= 8'(random32() % 2);
          choice = int'(random32() % 100);
          if (choice < 7) begin
            u_master.push(make_barrier(id, chance(50) ? 2'b01 : 2'b11), STROBE_FULL, W_AFTER_AW);
          end else if (choice < 13) begin
            aw = illegal_write(int'(random32() % ILLEGAL_CLASSES), illegal_base + 40'(index) * 64, id);
            u_master.push(aw, STROBE_FULL, int'(random32() % 3));
          end else if (choice < 28) begin
            push_line(line_addr, 2, int'(random32() % 3));
          end else if (choice < 40) begin
            flavour = int'(random32() % 2);
            push_line(line_addr, flavour, int'(random32() % 3));
          end else begin
            aw = random_unique(line_addr, id);
            strobe_mode = int'(random32() % 3);
            u_master.push(aw, strobe_mode, int'(random32() % 3));
          end
          while (u_master.pending() > 24)
            @(negedge clk);
        end
      end
      begin
        repeat (6) begin
          wait_cycles(300);
          status_read(status);
          outstanding_read();
        end
      end
    join
    finish_test(6000);
    bank_order_cases(base + 40'h10_0000_0000);
    finish_test(6000);
  endtask

  // ---------------------------------------------------------------------------
  // Bank 0 order cases
  // ---------------------------------------------------------------------------
  function automatic logic [39:0] bank_line(logic [39:0] base, int index);
    return base + 40'(index) * 40'h100;
  endfunction

  task automatic hold_line(input logic [39:0] addr);
    u_cache.held_lines.push_back(addr[39:6]);
  endtask

  task automatic release_line(input logic [39:0] addr);
    foreach (u_cache.held_lines[index])
      if (u_cache.held_lines[index] == addr[39:6]) begin
        u_cache.held_lines.delete(index);
        return;
      end
  endtask

  task automatic wait_writes(input int count, input int limit);
    int waited;
    waited = 0;
    while (u_cache.writes < count && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit)
      bench_error($sformatf("bank order: %0d of %0d downstream writes after %0d cycles", u_cache.writes, count, limit));
  endtask

  task automatic steady_traffic();
    u_master.aw_gap_percent = 0;
    u_master.w_gap_percent = 0;
    u_master.bready_percent = 100;
    u_cluster0.round_trip = 8;
    u_cluster1.round_trip = 8;
    u_cluster0.round_trip_jitter = 0;
    u_cluster1.round_trip_jitter = 0;
    u_cluster0.acready_percent = 100;
    u_cluster1.acready_percent = 100;
    u_cluster0.cd_gap_percent = 0;
    u_cluster1.cd_gap_percent = 0;
    u_cluster0.error_percent = 0;
    u_cluster1.error_percent = 0;
    u_cluster0.cd_before_cr_percent = 0;
    u_cluster1.cd_before_cr_percent = 0;
    u_cluster0.dirty_percent = 0;
    u_cluster1.dirty_percent = 0;
    u_cluster0.clean_data_percent = 0;
    u_cluster1.clean_data_percent = 0;
    u_cache.awready_percent = 100;
    u_cache.wready_percent = 100;
    u_cache.latency = 30;
    u_cache.latency_jitter = 0;
    u_cache.slverr_percent = 0;
    u_cache.decerr_percent = 0;
  endtask

  // Heads take trackers 0 up to heads - 1 one at a time and keep them with
  // their B held. Entries 0 to 23 then fill in order, entry k with a write to
  // the line of head pattern[k].
  task automatic chain_fill(input logic [39:0] base, input int heads, input int pattern[24]);
    int start;
    start = u_cache.writes;
    for (int head = 0; head < heads; head++) begin
      hold_line(bank_line(base, head));
      push_line(bank_line(base, head), 1);
      wait_writes(start + head + 1, 400);
    end
    wait_cycles(40);
    for (int k = 0; k < 24; k++)
      push_line(bank_line(base, pattern[k]), k % 3);
    wait_cycles(150);
  endtask

  task automatic chain_release(input logic [39:0] base, input int head, input int gap);
    release_line(bank_line(base, head));
    wait_cycles(gap);
  endtask

  // Entries 19 and 23 have their youngest older write of the line in entries
  // 8 and 11, behind heads 3 and 4.
  task automatic chain_pass_late_entries(input logic [39:0] base);
    int pattern[24];
    for (int k = 0; k < 24; k++)
      pattern[k] = k % 3;
    pattern[8] = 3;
    pattern[19] = 3;
    pattern[11] = 4;
    pattern[23] = 4;
    chain_fill(base, 5, pattern);
    chain_release(base, 3, 120);
    chain_release(base, 4, 120);
    for (int head = 0; head < 3; head++)
      chain_release(base, head, 3);
    wait_quiet(4000);
  endtask

  // Entry 18 waits only on tracker 7, whose B comes last
  task automatic chain_pass_last_tracker(input logic [39:0] base);
    int pattern[24];
    for (int k = 0; k < 24; k++)
      pattern[k] = k % 7;
    pattern[18] = 7;
    chain_fill(base, 8, pattern);
    for (int head = 0; head < 7; head++)
      chain_release(base, head, 3);
    wait_cycles(700);
    chain_release(base, 7, 0);
    wait_quiet(4000);
  endtask

  // Entry 16 is taken again by a write that follows the one in entry 18,
  // which commits afterwards.
  task automatic chain_pass_moved(input logic [39:0] base);
    int pattern[24];
    int others[6];
    others = '{0, 1, 2, 3, 4, 7};
    for (int k = 0; k < 24; k++)
      pattern[k] = others[k % 6];
    pattern[16] = 5;
    pattern[18] = 6;
    chain_fill(base, 8, pattern);
    chain_release(base, 5, 150);
    push_line(bank_line(base, 6), 0);
    wait_cycles(100);
    chain_release(base, 6, 200);
    foreach (others[index])
      chain_release(base, others[index], 3);
    wait_quiet(4000);
  endtask

  // A write is allocated around the cycle in which an older write of its
  // line commits after the B of the one before. The offset of the new AW
  // against the B release moves by one cycle per step.
  task automatic fresh_commit_sweep(input logic [39:0] base);
    logic [39:0] blocker;
    logic [39:0] spare;
    logic [39:0] staged;
    logic [39:0] filler;
    logic [39:0] target;
    int start;

    // Trackers 0 and 1 held, entries 0 to 6 blocked behind tracker 0
    blocker = bank_line(base, 0);
    spare = bank_line(base, 1);
    start = u_cache.writes;
    hold_line(blocker);
    hold_line(spare);
    push_line(blocker, 1);
    wait_writes(start + 1, 400);
    push_line(spare, 1);
    wait_writes(start + 2, 400);
    wait_cycles(40);
    for (int k = 0; k < 7; k++)
      push_line(blocker, k % 3);
    wait_cycles(100);

    for (int offset = -8; offset <= 10; offset++) begin
      staged = bank_line(base, 4 * offset + 40);
      target = bank_line(base, 4 * offset + 41);
      filler = bank_line(base, 4 * offset + 42);

      // Tracker 2 held by the staged line, tracker 3 by the first target write
      start = u_cache.writes;
      hold_line(staged);
      hold_line(target);
      push_line(staged, 1);
      wait_writes(start + 1, 400);
      push_line(target, 1);
      wait_writes(start + 2, 400);
      wait_cycles(40);

      // Filler in entry 7 leaves, second target write waits in entry 8
      push_line(filler, 1);
      push_line(target, 2);
      wait_writes(start + 3, 400);
      release_line(staged);
      wait_cycles(120);

      // Third target write against the commit of the second
      if (offset < 0) begin
        push_line(target, 0);
        wait_cycles(-offset);
        release_line(target);
      end else begin
        release_line(target);
        wait_cycles(offset);
        push_line(target, 0);
      end
      wait_writes(start + 5, 800);
      wait_cycles(40);
    end

    release_line(blocker);
    release_line(spare);
    wait_quiet(4000);
  endtask

  // Bank 0 under load: a few hot lines, B held and released at random, and a
  // slow port 1 so that port 0 answers newer lines first.
  task automatic bank_storm(input logic [39:0] base, input int writes);
    logic [39:0] hot[$];
    int          done;
    u_cluster0.round_trip = 6;
    u_cluster0.round_trip_jitter = 6;
    u_cluster1.round_trip = 14;
    u_cluster1.round_trip_jitter = 40;
    u_cluster0.dirty_percent = 15;
    u_cluster1.dirty_percent = 15;
    u_cluster0.acready_percent = 90;
    u_cluster1.acready_percent = 90;
    u_cache.latency = 10;
    u_cache.latency_jitter = 150;
    u_cache.awready_percent = 85;
    u_cache.wready_percent = 90;
    u_master.aw_gap_percent = 5;
    u_master.w_gap_percent = 5;
    done = 0;
    fork
      begin
        for (int index = 0; index < writes; index++) begin
          logic [39:0] line_addr;
          logic        hot_line;
          int          line_index;
          aw_t         aw;
          hot_line = chance(55);
          line_index = int'(random32() % (hot_line ? 4 : 60));
          line_addr = bank_line(base, hot_line ? line_index : 4 + line_index);
          if (chance(50)) begin
            push_line(line_addr, int'(random32() % 3));
          end else begin
            aw = random_unique(line_addr, 8'(random32() % 8));
            u_master.push(aw, int'(random32() % 3), W_WITH_AW);
          end
          while (u_master.pending() > 28)
            @(negedge clk);
        end
        done = 1;
      end
      begin
        while (!done) begin
          wait_cycles(20 + int'(random32() % 60));
          if (hot.size() < 2 && chance(60)) begin
            hot.push_back(bank_line(base, int'(random32() % 4)));
            hold_line(hot[$]);
          end else if (hot.size() > 0) begin
            release_line(hot[0]);
            void'(hot.pop_front());
          end
        end
        while (hot.size() > 0) begin
          release_line(hot[0]);
          void'(hot.pop_front());
        end
      end
    join
    wait_quiet(8000);
  endtask

  task automatic wait_responses(input int count, input int limit);
    int waited;
    waited = 0;
    while (u_cache.responses < count && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit)
      bench_error($sformatf("bank order: %0d of %0d downstream B after %0d cycles", u_cache.responses, count, limit));
  endtask

  // As the sweep above, with the committing write taking each tracker in
  // turn. Pads hold the trackers below it.
  task automatic fresh_commit_trackers(input logic [39:0] base);
    logic [39:0] staged;
    logic [39:0] filler;
    logic [39:0] target;
    int pads;
    int start;
    int line_index;

    line_index = 0;
    for (int tracker = 0; tracker < 8; tracker++) begin
      pads = tracker < 7 ? tracker : 6;
      start = u_cache.writes;
      for (int pad = 0; pad < pads; pad++) begin
        hold_line(bank_line(base + 40'h8_0000, pad));
        push_line(bank_line(base + 40'h8_0000, pad), 1);
        wait_writes(start + pad + 1, 400);
      end

      for (int offset = -4; offset <= 4; offset++) begin
        staged = bank_line(base, line_index);
        target = bank_line(base, line_index + 1);
        filler = bank_line(base, line_index + 2);
        line_index += 3;

        // Staged line on the chosen tracker, first target write beside it
        start = u_cache.writes;
        hold_line(staged);
        hold_line(target);
        if (tracker < 7) begin
          push_line(staged, 1);
          wait_writes(start + 1, 400);
          push_line(target, 1);
        end else begin
          push_line(target, 1);
          wait_writes(start + 1, 400);
          push_line(staged, 1);
        end
        wait_writes(start + 2, 400);
        wait_cycles(40);

        // The filler may need the staged line's tracker
        push_line(filler, 1);
        push_line(target, 2);
        release_line(staged);
        wait_writes(start + 3, 400);
        wait_cycles(120);

        if (offset < 0) begin
          push_line(target, 0);
          wait_cycles(-offset);
          release_line(target);
        end else begin
          release_line(target);
          wait_cycles(offset);
          push_line(target, 0);
        end
        wait_writes(start + 5, 800);
        wait_cycles(40);
      end

      for (int pad = 0; pad < pads; pad++)
        release_line(bank_line(base + 40'h8_0000, pad));
      wait_quiet(4000);
    end
  endtask

  // Two new lines wait for one tracker, the older of them in the higher
  // entry. Every tracker is held by a head. The younger entry is first
  // filled behind head 1, and is taken again once that write has left.
  task automatic age_pair(input logic [39:0] base, input int older, input int younger);
    int start;
    start = u_cache.writes;
    for (int head = 0; head < 8; head++) begin
      hold_line(bank_line(base, head));
      push_line(bank_line(base, head), 1);
      wait_writes(start + head + 1, 400);
    end
    wait_cycles(40);
    hold_line(bank_line(base, 8));
    hold_line(bank_line(base, 9));
    for (int k = 0; k < 24; k++)
      push_line(bank_line(base, k == younger ? 1 : k == older ? 8 : 0), k % 3);
    wait_cycles(150);

    // Younger entry leaves on the tracker of head 1 and keeps it
    start = u_cache.responses;
    release_line(bank_line(base, 1));
    wait_responses(start + 1, 400);
    hold_line(bank_line(base, 1));
    wait_cycles(60);
    push_line(bank_line(base, 9), 1);
    wait_cycles(80);

    // One tracker, then another
    release_line(bank_line(base, 2));
    wait_cycles(60);
    release_line(bank_line(base, 3));
    wait_cycles(60);

    for (int line = 0; line < 10; line++)
      release_line(bank_line(base, line));
    wait_quiet(6000);
  endtask

  // Entry pairs spread over the table, as {older, younger}. Each pair is
  // judged both ways: the younger entry's first write, chained behind head
  // 1, is the older of the two when both take the freed tracker, and its
  // second, new line is the younger.
  task automatic age_pairs(input logic [39:0] base);
    int pairs[11][2];
    pairs = '{'{14, 4}, '{15, 2}, '{23, 0}, '{12, 11}, '{20, 7}, '{9, 1}, '{22, 16}, '{17, 3},
              '{9, 4}, '{3, 17}, '{10, 21}};
    foreach (pairs[index])
      age_pair(base + 40'(index) * 40'h1000, pairs[index][0], pairs[index][1]);
  endtask

  task automatic bank_order_cases(input logic [39:0] base);
    watchdog_cycles = cycles + 150000;
    steady_traffic();
    chain_pass_late_entries(base);
    chain_pass_last_tracker(base + 40'h1_0000);
    chain_pass_moved(base + 40'h2_0000);
    fresh_commit_sweep(base + 40'h3_0000);
    fresh_commit_trackers(base + 40'h5_0000);
    age_pairs(base + 40'h6_0000);
    bank_storm(base + 40'h4_0000, 500);
    steady_traffic();
  endtask

  // ---------------------------------------------------------------------------
  // Refills
  // ---------------------------------------------------------------------------
  function automatic void cluster_fill(int port, logic [39:0] addr);
    if (port == 0)
      u_cluster0.request_fill(addr);
    else
      u_cluster1.request_fill(addr);
  endfunction

  function automatic logic cluster_holds(int port, logic [39:0] addr);
    return port == 0 ? u_cluster0.holds(addr) : u_cluster1.holds(addr);
  endfunction

  // Refills of both clusters at the rates of the traffic phase of test refills
  task automatic start_refills();
    u_cluster0.refill_percent = 50;
    u_cluster0.refill_delay = 150;
    u_cluster0.modify_percent = 60;
    u_cluster0.modify_delay = 30;
    u_cluster1.refill_percent = 50;
    u_cluster1.refill_delay = 150;
    u_cluster1.modify_percent = 60;
    u_cluster1.modify_delay = 30;
  endtask

  function automatic void report_refills();
    $display("refills: %0d fills, %0d held (longest %0d cycles), %0d and %0d lines changed, %0d changed copies merged",
             u_cache.fills, u_cache.fills_held, u_cache.fill_hold_worst, u_cluster0.modified_lines,
             u_cluster1.modified_lines, u_scoreboard.copies_merged);
    $display("refills: %0d fills checked against the reference, %0d changed lines evicted, %0d clean lines dropped",
             u_scoreboard.fills_checked, u_scoreboard.lines_evicted, u_scoreboard.lines_dropped);
  endfunction

  function automatic logic cluster_empty(int port);
    return port == 0 ? u_cluster0.empty() : u_cluster1.empty();
  endfunction

  // Clean and invalidate of a cluster before its port is disabled. The
  // cluster stops allocating, its fills on their way return, and every line
  // it holds is given back.
  task automatic clean_cluster(input int port);
    int waited;
    if (!refills_on)
      return;
    if (port == 0) begin
      u_cluster0.allocate = 1'b0;
      u_cluster0.invalidate = 1'b1;
    end else begin
      u_cluster1.allocate = 1'b0;
      u_cluster1.invalidate = 1'b1;
    end
    waited = 0;
    while (!cluster_empty(port) && waited < 4000) begin
      @(negedge clk);
      waited++;
    end
    if (port == 0)
      u_cluster0.invalidate = 1'b0;
    else
      u_cluster1.invalidate = 1'b0;
    if (!cluster_empty(port))
      bench_error($sformatf("refills: cluster %0d not clean 4000 cycles after it stopped allocating", port));
  endtask

  // Allocation resumes only after the drain of the power-up sequence
  task automatic allow_allocation(input int port);
    if (port == 0)
      u_cluster0.allocate = 1'b1;
    else
      u_cluster1.allocate = 1'b1;
  endtask

  function automatic int passed_copies();
    return u_cluster0.dirty_from_copy + u_cluster1.dirty_from_copy;
  endfunction

  // Line of the directed cases that cluster owner may hold dirty
  function automatic logic [39:0] refill_line(int index, int owner);
    logic [39:0] addr;
    addr = 40'h0E_0000_0000 + 40'(index) * 40'h1000 + 40'(index % 4) * 64;
    return dirty_owner(addr) == owner ? addr : addr | 40'h100;
  endfunction

  task automatic wait_window(input logic [39:0] addr);
    int waited;
    waited = 0;
    while (!u_cache.in_window(addr[39:6]) && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    if (!u_cache.in_window(addr[39:6]))
      bench_error($sformatf("refills: no snoop of line %h within 200 cycles", addr));
  endtask

  task automatic wait_filled(input int port, input logic [39:0] addr);
    int waited;
    waited = 0;
    while (!cluster_holds(port, addr) && waited < 400) begin
      @(negedge clk);
      waited++;
    end
    if (!cluster_holds(port, addr))
      bench_error($sformatf("refills: cluster %0d has no copy of line %h 400 cycles after the B", port, addr));
  endtask

  // A partial write to a line that a cluster has filled and changed, so
  // that its dirty copy is merged under the inverse of the write's mask
  task automatic write_over_copy(input logic [39:0] addr, input int variant);
    if (variant % 2 == 0)
      push_line(addr, 0);
    else
      u_master.push(random_unique(addr, 8'(variant)), STROBE_PARTIAL, W_WITH_AW);
  endtask

  // Fills asked inside the window of a full-line write, by cluster port
  // (or both when port is 2), held until the B and then changed by the
  // owner. With overlap, a second write of the line follows at once and
  // the fills wait for its B as well.
  task automatic refill_case(input logic [39:0] addr, input int port, input logic overlap, input int variant);
    int passed;
    int start;
    passed = passed_copies();
    start = u_cache.responses;
    hold_line(addr);
    push_line(addr, 1);
    if (overlap)
      push_line(addr, 1);
    wait_window(addr);
    wait_cycles(2);
    for (int cluster = 0; cluster < 2; cluster++)
      if (port == 2 || port == cluster)
        cluster_fill(cluster, addr);
    wait_cycles(120);
    release_line(addr);
    if (overlap) begin
      wait_responses(start + 1, 400);
      hold_line(addr);
      wait_cycles(120);
      release_line(addr);
    end
    for (int cluster = 0; cluster < 2; cluster++)
      if (port == 2 || port == cluster)
        wait_filled(cluster, addr);
    wait_cycles(12);
    write_over_copy(addr, variant);
    wait_quiet(2000);
    if (passed_copies() != passed + 1)
      bench_error($sformatf("refills: %0d changed copies of line %h passed as dirty, expected 1",
                            passed_copies() - passed, addr));
  endtask

  // A fill of a quiet line returns at once, and the change goes out with
  // the next write
  task automatic refill_quiet_line(input logic [39:0] addr, input int port, input int variant);
    int held;
    int passed;
    held = u_cache.fills_held;
    passed = passed_copies();
    cluster_fill(port, addr);
    wait_cycles(u_cache.fill_latency + u_cache.fill_jitter + 3);
    if (!cluster_holds(port, addr) || u_cache.fills_held != held)
      bench_error($sformatf("refills: fill of quiet line %h by cluster %0d not returned at once", addr, port));
    wait_cycles(12);
    write_over_copy(addr, variant);
    wait_quiet(2000);
    if (passed_copies() != passed + 1)
      bench_error($sformatf("refills: the changed copy of line %h was not passed as dirty", addr));
  endtask

  task automatic refill_directed();
    int held;
    watchdog_cycles = cycles + 8000;
    u_cluster0.round_trip = 20;
    u_cluster1.round_trip = 24;
    for (int port = 0; port < 2; port++) begin
      if (port == 0) begin
        u_cluster0.modify_percent = 100;
        u_cluster0.modify_delay = 4;
      end else begin
        u_cluster1.modify_percent = 100;
        u_cluster1.modify_delay = 4;
      end
    end
    u_cache.latency = 40;
    held = u_cache.fills_held;

    // One port, then the other, then both at once
    refill_case(refill_line(0, 0), 0, 1'b0, 0);
    refill_case(refill_line(1, 1), 1, 1'b0, 1);
    refill_case(refill_line(2, 0), 2, 1'b0, 2);
    refill_case(refill_line(3, 1), 2, 1'b0, 3);

    // Two overlapping writes of one line
    refill_case(refill_line(4, 0), 2, 1'b1, 4);
    refill_case(refill_line(5, 1), 1, 1'b1, 5);

    // Outside any window, on a written line and on a fresh one
    refill_quiet_line(refill_line(0, 0), 0, 6);
    refill_quiet_line(refill_line(6, 1), 1, 7);
    if (u_cache.fills_held - held != 9)
      bench_error($sformatf("refills: %0d fills held in the directed cases, expected 9", u_cache.fills_held - held));
    finish_test();
  endtask

  // The directed cases, then the traffic of test random with this seed,
  // with every snooped line filled again at random by both clusters
  task automatic test_refills();
    watchdog_cycles = 8000;
    start_bridge();
    refill_directed();
    $display("refills: directed cases done at cycle %0d, %0d fills, %0d held", cycles, u_cache.fills,
             u_cache.fills_held);

    seed_models();
    start_refills();
    test_random();
    report_refills();
  endtask

  task automatic test_errors();
    logic [39:0] base;
    logic [39:0] illegal_base;
    logic [39:0] directed;
    logic [31:0] data;
    watchdog_cycles = 30000;
    base = 40'h06_0000_0000;
    illegal_base = 40'h07_0000_0000;
    u_cluster0.round_trip = 30;
    u_cluster1.round_trip = 34;
    u_master.w_gap_percent = 30;
    start_bridge();

    // Every illegal class between legal writes
    for (int kind = 0; kind < ILLEGAL_CLASSES; kind++) begin
      push_line(base + 40'(kind) * 64, kind % 3);
      u_master.push(illegal_write(kind, illegal_base + 40'(kind) * 64, 8'(kind)), STROBE_FULL, kind % 3);
    end

    // Barriers and exclusive writes
    for (int index = 0; index < 4; index++) begin
      aw_t aw;
      push_line(base + 40'h1000 + 40'(index) * 64, 0);
      u_master.push(make_barrier(8'(index), index % 2 == 1 ? 2'b11 : 2'b01), STROBE_FULL, W_AFTER_AW);
      aw = random_unique(base + 40'h2000 + 40'(index) * 64, 8'h40);
      aw.lock = 1'b1;
      u_master.push(aw, STROBE_PARTIAL, W_WITH_AW);
    end

    // Snoop errors and system cache errors, addressed
    for (int index = 0; index < 16; index++) begin
      directed = {4'hD, 2'(index), 2'(index >> 2), 26'd0, 6'd0} + 40'(index) * 256 + 40'(index % 4) * 64;
      push_line(directed, index % 3);
    end
    finish_test();

    // Completion errors and dropped writes in every write tracker slot
    errors_every_slot();
    finish_test();
    for (int index = 0; index < 130; index++) begin
      u_master.push(illegal_write(0, illegal_base + 40'h10_0000 + 40'(index) * 64, 8'(index)), STROBE_FULL, index % 3);
      while (u_master.pending() > 8)
        @(negedge clk);
    end
    finish_test();
    case_slot_reuse();
    for (int parity = 0; parity < 2; parity++)
      tracker_slot_run(parity, illegal_base + 40'h20_0000 + 40'(parity) * 40'h1_0000);
    for (int round = 0; round < 4; round++)
      snoop_answers_every_tag(round / 2, round % 2);

    // ERRORS counts, reads alike at every byte address of its word, and
    // clears from each of them. A fresh error response precedes each clear
    // after the first.
    reg_expect(REG_ERRORS, 32'(u_scoreboard.error_responses));
    if (u_scoreboard.error_responses < ILLEGAL_CLASSES + 12)
      bench_error($sformatf("errors: only %0d error responses", u_scoreboard.error_responses));
    for (int offset = 1; offset < 4; offset++)
      reg_expect(REG_ERRORS + 12'(offset), 32'(u_scoreboard.error_responses));
    for (int offset = 0; offset < 4; offset++) begin
      if (offset > 0) begin
        u_master.push(illegal_write(0, illegal_base + 40'h30_0000 + 40'(offset) * 64, 8'(offset)), STROBE_FULL, W_WITH_AW);
        wait_quiet(2000);
        reg_expect(REG_ERRORS, 32'(u_scoreboard.error_responses));
      end
      if (u_scoreboard.error_responses == 0)
        bench_error($sformatf("testbench: ERRORS is 0 before its clear at %h", REG_ERRORS + 12'(offset)));
      reg_write(REG_ERRORS + 12'(offset), 32'h0, 4'h1 << offset);
      u_scoreboard.error_responses = 0;
      reg_expect(REG_ERRORS, 32'h0);
    end

    // Read-only registers, strobes and unmapped addresses
    reg_write(REG_ID, 32'h0);
    reg_write(REG_CONFIG, 32'h0);
    reg_write(REG_STATUS, 32'h0);
    reg_write(REG_OUTSTANDING, 32'hFF);
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_OUTSTANDING, 32'h0);
    reg_write(REG_SNOOP_EN, 32'h0, 4'h0);
    reg_expect(REG_SNOOP_EN, 32'h3);
    reg_write(REG_CTRL, 32'h1, 4'hE);
    reg_expect(REG_CTRL, 32'h0);
    reg_write(REG_CTRL, 32'hFFFF_FFFF);
    reg_expect(REG_CTRL, 32'h1);
    reg_write(REG_CTRL, 32'h0);
    reg_write(REG_SNOOP_EN, 32'hFFFF_FFFF);
    reg_expect(REG_SNOOP_EN, 32'h3);
    reg_unmapped(12'h014);
    reg_unmapped(12'h0FC);
    reg_unmapped(12'h108);
    reg_unmapped(12'h13C);
    reg_unmapped(12'h180);
    reg_unmapped(12'h1FC);
    reg_unmapped(12'h200);
    reg_unmapped(12'hFFC);
    reg_expect(REG_CTRL, 32'h0);
    reg_expect(REG_SNOOP_EN, 32'h3);
    reg_expect(REG_ERRORS, 32'h0);
    registers_back_to_back();

    // OUTSTANDING and BRIDGE_IDLE while B is held
    u_master.bready_percent = 0;
    for (int index = 0; index < 6; index++)
      push_line(base + 40'h3000 + 40'(index) * 64, 1);
    while (u_scoreboard.outstanding < 6)
      @(negedge clk);
    wait_cycles(200);
    reg_read(REG_OUTSTANDING, data);
    if (data < 1 || data > 6)
      bench_error($sformatf("OUTSTANDING reads %0d with six writes waiting for B", data));
    for (int offset = 1; offset < 4; offset++)
      reg_expect(REG_OUTSTANDING + 12'(offset), data);
    status_read(data);
    if (data[0])
      bench_error("STATUS.BRIDGE_IDLE reads 1 with six writes waiting for B");
    u_master.bready_percent = 100;
    wait_cycles(1);

    // DRAIN holds new writes at the pin
    reg_write(REG_CTRL, 32'h1);
    for (int index = 0; index < 4; index++)
      push_line(base + 40'h4000 + 40'(index) * 64, 0);
    wait_cycles(100);
    poll_status(0, 20);
    reg_write(REG_CTRL, 32'h0);
    finish_test();
  endtask

  // Error responses for 132 writes in a row, so that every write tracker slot
  // takes an error from a bank completion. The kinds rotate over SLVERR and
  // DECERR from downstream and snoop errors on either port.
  task automatic errors_every_slot();
    logic [39:0] directed;
    logic [3:0]  kind;
    for (int index = 0; index < 132; index++) begin
      case (index % 4)
        0:       kind = 4'b0010;
        1:       kind = 4'b0011;
        2:       kind = 4'b1000;
        default: kind = 4'b0110;
      endcase
      directed = {4'hD, kind, 32'h0100_0000 + 32'(index) * 64};
      push_line(directed, index % 3);
      while (u_master.pending() > 8)
        @(negedge clk);
    end
  endtask

  // A line's entry is reused while its old write still waits for the
  // downstream B, and the new write's B comes back first. Bank 0 is empty
  // before, and the lowest free entry is taken, so both writes get entry 0.
  task automatic case_slot_reuse();
    logic [39:0] first;
    logic [39:0] second;
    int          writes_before;
    int          responses_before;
    first = 40'hD2_0000_1000;
    second = 40'hD3_0000_2000;
    wait_quiet(2000);
    writes_before = u_cache.writes;
    responses_before = u_cache.responses;
    u_cache.held_lines.push_back(first[39:6]);
    u_master.push(with_attributes(make_aw(8'hA1, first, 8'd3, 3'd4, BURST_INCR, 3'b000)), STROBE_PARTIAL, W_WITH_AW);
    while (u_cache.writes < writes_before + 1)
      @(negedge clk);
    wait_cycles(20);
    u_master.push(with_attributes(make_aw(8'hB2, second, 8'd3, 3'd4, BURST_INCR, 3'b000)), STROBE_FULL, W_WITH_AW);
    while (u_cache.responses < responses_before + 1)
      @(negedge clk);
    wait_cycles(100);
    if (u_scoreboard.outstanding != 2)
      bench_error($sformatf("slot reuse: %0d of 2 writes open while the first waits for its downstream B",
                            u_scoreboard.outstanding));
    void'(u_cache.held_lines.pop_front());
    wait_quiet(2000);
    $display("slot reuse: B of the second write returned first, both answered in AW order");
  endtask

  // Every accepted line has its downstream B
  function automatic logic lines_complete();
    foreach (u_scoreboard.live[position])
      if (!u_scoreboard.w_ds_b_done[u_scoreboard.slot(u_scoreboard.live[position])])
        return 1'b0;
    return 1'b1;
  endfunction

  // One pass over all 128 write tracker slots with B held. Illegal writes
  // take the slots of one parity, so a slot and every slot one bit away from
  // it never both hold an illegal write. Slots s and s ^ 64 always end with
  // different responses. The first half of the pass is complete before the
  // second half is accepted. Three barriers ahead of the pass fill the B
  // register and the south B slice, so every slot of the pass waits in the
  // tracker.
  task automatic tracker_slot_run(input int parity, input logic [39:0] base);
    int          slot;
    int          pass_start;
    logic [1:0]  resp;
    logic [39:0] addr;
    wait_quiet(2000);

    // Fillers up to the barriers, the pass half way round from the last one
    pass_start = parity == 0 ? 0 : 64;
    while (u_master.pushed % 128 != (pass_start + 125) % 128) begin
      push_line(base + 40'h8000 + 40'(u_master.pushed % 128) * 64, 1);
      while (u_master.pending() > 8)
        @(negedge clk);
    end
    wait_quiet(2000);
    u_master.bready_percent = 0;
    for (int index = 0; index < 3; index++)
      u_master.push(make_barrier(8'hF0 + 8'(index), 2'b01), STROBE_FULL, W_AFTER_AW);

    for (int index = 0; index < 128; index++) begin
      slot = u_master.pushed % 128;
      addr = base + 40'(index) * 64;
      if ($countones(slot) % 2 == parity) begin
        u_master.push(illegal_write(index % ILLEGAL_CLASSES, addr, 8'(slot)), STROBE_FULL, index % 3);
      end else if (slot % 8 == 3) begin
        u_master.push(make_barrier(8'(slot), 2'b01), STROBE_FULL, W_AFTER_AW);
      end else begin
        resp = slot % 3 == 0 ? RESP_OKAY : RESP_DECERR;
        push_line({4'hD, 2'b00, resp, addr[31:0]}, slot % 2, index % 3);
      end
      while (u_master.pending() > 8)
        @(negedge clk);
      if (index % 64 == 63) begin
        while (!(u_master.idle() && lines_complete()))
          @(negedge clk);
        wait_cycles(20);
      end
    end
    wait_cycles(100);
    u_master.bready_percent = 100;
    wait_quiet(3000);
  endtask

  // Every line of every bank in flight while one port holds its CRs, so the
  // early port's answers wait in the ingress response table until the late
  // port lets go. The early port gives Error on alternate entries and dirty
  // data on the others, and the late port gives Error on some lines of its own.
  task automatic snoop_answers_every_tag(input int early, input int variant);
    logic [31:0] config_value;
    int          lines;
    int          late_snoops;
    int          early_responses;
    logic [1:0]  error;
    logic [1:0]  resp;
    logic [39:0] addr;
    reg_read(REG_CONFIG, config_value);
    lines = int'(config_value[7:0]);
    wait_quiet(2000);

    u_cluster0.dirty_percent = early == 0 ? 100 : 0;
    u_cluster1.dirty_percent = early == 1 ? 100 : 0;
    u_cluster0.clean_data_percent = early == 0 ? 0 : 20;
    u_cluster1.clean_data_percent = early == 1 ? 0 : 20;
    u_cluster0.hold_cr = early == 1;
    u_cluster1.hold_cr = early == 0;
    late_snoops = early == 0 ? u_cluster1.snoops : u_cluster0.snoops;
    early_responses = early == 0 ? u_cluster0.responses : u_cluster1.responses;

    // Banks start empty, so entry k of a bank takes its k-th line
    for (int entry = 0; entry < lines; entry++)
      for (int bank = 0; bank < 4; bank++) begin
        error[early] = (entry + variant) % 2 == 0;
        error[1 - early] = (entry + bank + variant) % 4 == 1;
        resp = (entry + bank) % 7 == 3 ? RESP_DECERR : RESP_OKAY;
        addr = {4'hD, error[0], error[1], resp, 32'h0300_0000 + 32'(2 * early + variant) * 32'h1_0000
                + 32'(entry) * 32'h1000 + 32'(early) * 32'h100 + 32'(bank) * 64};
        push_line(addr, (entry + bank) % 2, (entry + bank) % 3);
      end

    // Release the late port once the early one has answered every line
    while ((early == 0 ? u_cluster1.snoops : u_cluster0.snoops) < late_snoops + 4 * lines
           || (early == 0 ? u_cluster0.responses : u_cluster1.responses) < early_responses + 4 * lines)
      @(negedge clk);
    wait_cycles(20);
    if (u_scoreboard.outstanding != 4 * lines)
      bench_error($sformatf("every tag: %0d of %0d lines open while port %0d holds its CRs",
                            u_scoreboard.outstanding, 4 * lines, 1 - early));
    u_cluster0.hold_cr = 1'b0;
    u_cluster1.hold_cr = 1'b0;
    wait_quiet(3000);
    u_cluster0.dirty_percent = 30;
    u_cluster1.dirty_percent = 30;
    u_cluster0.clean_data_percent = 10;
    u_cluster1.clean_data_percent = 10;
  endtask

  // Back-to-back APB accesses, reads right after writes and after an error
  task automatic registers_back_to_back();
    logic [31:0] config_value;
    reg_read(REG_CONFIG, config_value);
    u_apb.back_to_back = 1'b1;
    reg_write(REG_SNOOP_EN, 32'h1);
    reg_expect(REG_SNOOP_EN, 32'h1);
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_CTRL, 32'h0);
    reg_write(REG_CTRL, 32'h1);
    reg_expect(REG_CTRL, 32'h1);
    reg_expect(REG_CONFIG, config_value);
    reg_expect(REG_SNOOP_EN, 32'h1);
    reg_write(REG_SNOOP_EN, 32'h2, 4'h1);
    reg_expect(REG_SNOOP_EN, 32'h2);
    reg_expect(REG_STATUS, 32'h7);
    reg_expect(REG_OUTSTANDING, 32'h0);
    reg_unmapped(12'h020);
    reg_expect(REG_ID, ID_VALUE);
    reg_write(REG_SNOOP_EN, 32'h3);
    reg_write(REG_CTRL, 32'h0);
    reg_expect(REG_ERRORS, 32'h0);
    reg_expect(REG_CTRL, 32'h0);
    reg_expect(REG_SNOOP_EN, 32'h3);
    u_apb.back_to_back = 1'b0;
  endtask

  task automatic test_dirty_streams();
    logic [39:0] first;
    logic [39:0] second;
    int lines;
    int start_cycle;
    watchdog_cycles = 8000;
    first = 40'h08_1000_0000;
    second = 40'h08_2000_0000;
    lines = 64;
    u_cluster0.round_trip = 48;
    u_cluster1.round_trip = 52;
    u_cluster0.dirty_percent = 100;
    u_cluster1.dirty_percent = 100;
    u_cluster0.clean_data_percent = 0;
    u_cluster1.clean_data_percent = 0;
    u_cluster0.cd_before_cr_percent = 30;
    u_cluster1.cd_before_cr_percent = 30;
    start_bridge();
    start_cycle = cycles;
    for (int line = 0; line < lines; line++) begin
      aw_t aw;
      aw = with_attributes(make_aw(8'h10, first + 40'(line) * 256, 8'd3, 3'd4, BURST_INCR, 3'b000));
      u_master.push(aw, line % 4 == 3 ? STROBE_SPARSE : STROBE_PARTIAL, W_WITH_AW);
      aw = with_attributes(make_aw(8'h20, second + 40'(line) * 256, 8'd3, 3'd4, BURST_INCR, 3'b000));
      u_master.push(aw, line % 4 == 1 ? STROBE_SPARSE : STROBE_PARTIAL, W_WITH_AW);
    end
    finish_test();
    $display("FIGURE dirty_streams_cycles_per_line %0.2f", real'(cycles - start_cycle) / real'(2 * lines));
    if (u_scoreboard.dirty_lines != 2 * lines)
      bench_error($sformatf("dirty streams: %0d of %0d lines had dirty data", u_scoreboard.dirty_lines, 2 * lines));
  endtask

  // Lines X and Y (x, x + 0x100) of one bank wait for the held m_b of their
  // first writes, and line Z (x + 0x200) for its CR on port 1. The CR, the B
  // of X and the B of Y are released after their own delays. The first
  // cycles of m_bvalid for X and Y and of m_awvalid for each line come back
  // counted from cycle 0, with the lines judged by the bound after the
  // releases and how many of them followed two older lines of their bank.
  task automatic third_line(input logic [39:0] line_x, input int flavour, input int cr_delay, input int x_delay,
                            input int y_delay, output int b_cycles[2], output int aw_cycles[3], output int judged,
                            output int behind_two);
    logic [39:0] lines[3];
    logic [33:0] b_line;
    int          start;
    int          snoops1;
    int          cr_step;
    int          b_steps[2];
    int          aw_steps[3];
    lines = '{line_x, line_x + 40'h100, line_x + 40'h200};
    hold_line(lines[0]);
    hold_line(lines[1]);
    start = u_cache.writes;
    push_line(lines[0], 1);
    push_line(lines[1], 1);
    wait_writes(start + 2, 400);
    push_line(lines[0], flavour % 3);
    push_line(lines[1], (flavour + 1) % 3);
    wait_cycles(80);

    snoops1 = u_cluster1.snoops;
    u_cluster1.hold_cr = 1'b1;
    push_line(lines[2], (flavour + 2) % 3);
    while (u_cluster1.snoops < snoops1 + 1)
      @(negedge clk);
    wait_cycles(40);

    // Releases and pins. A valid seen at a falling edge began at the rising
    // edge before it, and a handshake seen there completes at the next one.
    cr_step = -1;
    b_steps = '{-1, -1};
    aw_steps = '{-1, -1, -1};
    judged = u_scoreboard.latency_checked;
    behind_two = u_scoreboard.latency_behind_two;
    fork
      begin
        wait_cycles(cr_delay);
        u_cluster1.hold_cr = 1'b0;
      end
      begin
        wait_cycles(x_delay);
        release_line(lines[0]);
      end
      begin
        wait_cycles(y_delay);
        release_line(lines[1]);
      end
      for (int step = 0; step < 24; step++) begin
        @(negedge clk);
        if (crvalid[1] && crready[1])
          cr_step = step;
        if (m_bvalid) begin
          b_line = u_scoreboard.line_of(u_scoreboard.ds_id_seq[m_bid]);
          for (int line = 0; line < 2; line++)
            if (b_line == lines[line][39:6] && b_steps[line] < 0)
              b_steps[line] = step;
        end
        for (int line = 0; line < 3; line++)
          if (m_awvalid && m_awaddr[39:6] == lines[line][39:6] && aw_steps[line] < 0)
            aw_steps[line] = step;
      end
    join
    judged = u_scoreboard.latency_checked - judged;
    behind_two = u_scoreboard.latency_behind_two - behind_two;
    for (int line = 0; line < 2; line++)
      b_cycles[line] = b_steps[line] - cr_step - 1;
    for (int line = 0; line < 3; line++)
      aw_cycles[line] = aw_steps[line] - cr_step - 1;
    wait_cycles(80);
  endtask

  task automatic test_latency();
    logic [39:0] base;
    int          b_cycles[2];
    int          aw_cycles[3];
    int          judged;
    int          behind_two;
    int          sweep_behind_two;
    watchdog_cycles = 12000;
    base = 40'h09_0000_0000;
    u_cluster0.round_trip = 30;
    u_cluster1.round_trip = 30;
    u_cluster0.clean_data_percent = 0;
    u_cluster1.clean_data_percent = 0;
    start_bridge();

    // Single lines, clean and dirty, CD after CR
    u_cluster0.cd_before_cr_percent = 0;
    u_cluster1.cd_before_cr_percent = 0;
    for (int index = 0; index < 12; index++) begin
      push_line(base + 40'(index) * 64, index % 3);
      wait_cycles(70);
    end

    // Dirty lines with CD before CR
    u_cluster0.dirty_percent = 100;
    u_cluster1.dirty_percent = 100;
    u_cluster0.cd_before_cr_percent = 100;
    u_cluster1.cd_before_cr_percent = 100;
    for (int index = 0; index < 12; index++) begin
      push_line(base + 40'h1000 + 40'(index) * 64, index % 2);
      wait_cycles(70);
    end

    // Two lines of one bank with their last CRs on consecutive edges
    for (int index = 0; index < 16; index++) begin
      int bank;
      int snoops0;
      int snoops1;
      bank = index % 4;
      snoops0 = u_cluster0.snoops;
      snoops1 = u_cluster1.snoops;
      u_cluster0.dirty_percent = index % 3 == 0 ? 100 : 0;
      u_cluster1.dirty_percent = index % 3 == 0 ? 100 : 0;
      u_cluster0.hold_cr = 1'b1;
      u_cluster1.hold_cr = 1'b1;
      push_line(base + 40'h2000 + 40'(index) * 1024 + 40'(bank) * 64, index % 3);
      push_line(base + 40'h2000 + 40'(index) * 1024 + 40'h100 + 40'(bank) * 64, (index + 1) % 3);
      while (u_cluster0.snoops < snoops0 + 2 || u_cluster1.snoops < snoops1 + 2)
        @(negedge clk);
      wait_cycles(40);
      u_cluster0.hold_cr = 1'b0;
      if (index >= 8)
        @(negedge clk);
      u_cluster1.hold_cr = 1'b0;
      wait_cycles(100);
    end

    // Two older lines of one bank become commit-ready by their m_b with the
    // last CR of a younger third line of the bank. The bank has a commit
    // queue place for each of them, so the third line's AW follows the older
    // two without a wait. The m_b release sweeps from two cycles before to
    // two cycles after the CR release.
    sweep_behind_two = 0;
    for (int index = 0; index < 10; index++) begin
      third_line(base + 40'h8000 + 40'(index) * 1024 + 40'(index % 4) * 64, index, index % 5, 2, 2, b_cycles,
                 aw_cycles, judged, behind_two);
      sweep_behind_two += behind_two;
    end
    $display("latency: %0d of 10 third lines had their AW right behind two older lines of their bank", sweep_behind_two);
    if (sweep_behind_two == 0)
      bench_error("latency: no third line had its AW right behind two older lines of its bank");

    // Third line with the Bs of X and Y valid in cycles 0 and 1
    u_cluster0.dirty_percent = 0;
    u_cluster1.dirty_percent = 0;
    third_line(base + 40'h7080, 0, 1, 2, 3, b_cycles, aw_cycles, judged, behind_two);
    $display("latency: third line case in bank 2: B valid for X in cycle %0d and for Y in cycle %0d, AW first valid for X in cycle %0d, Y in %0d, Z in %0d",
             b_cycles[0], b_cycles[1], aw_cycles[0], aw_cycles[1], aw_cycles[2]);
    if (b_cycles[0] != 0 || b_cycles[1] != 1)
      bench_error($sformatf("testbench: the third line case has the Bs of X and Y valid in cycles %0d and %0d, not 0 and 1",
                            b_cycles[0], b_cycles[1]));
    if (judged != 1 || behind_two != 1)
      bench_error($sformatf("latency: the third line case judged %0d lines, %0d of them behind two older lines of its bank, expected 1 and 1",
                            judged, behind_two));

    // A stream over every bank, clean and dirty, CD before and after CR
    u_cluster0.dirty_percent = 50;
    u_cluster1.dirty_percent = 50;
    u_cluster0.cd_before_cr_percent = 50;
    u_cluster1.cd_before_cr_percent = 50;
    u_cluster0.round_trip_jitter = 6;
    u_cluster1.round_trip_jitter = 6;
    for (int index = 0; index < 128; index++) begin
      push_line(base + 40'h10_0000 + 40'(index) * 64, index % 3);
      wait_cycles(8);
    end
    finish_test();
    $display("FIGURE snoop_to_aw_pairs %0d", u_scoreboard.latency_pairs);
    if (u_scoreboard.latency_checked < 160)
      bench_error($sformatf("latency: only %0d lines met the conditions of the bound", u_scoreboard.latency_checked));
    if (u_scoreboard.latency_dirty < 40 || u_scoreboard.latency_early_cd < 20)
      bench_error($sformatf("latency: only %0d dirty lines and %0d lines with CD before CR checked",
                            u_scoreboard.latency_dirty, u_scoreboard.latency_early_cd));
    if (u_scoreboard.latency_pairs < 8)
      bench_error($sformatf("latency: only %0d back-to-back pairs in one bank", u_scoreboard.latency_pairs));
    if (u_cluster0.data_ahead_count + u_cluster1.data_ahead_count < 8)
      bench_error("latency: too few snoops with CD before CR");
  endtask

  // Power a cluster down and up again by the register sequence, with traffic running
  task automatic cycle_port(input int port);
    int          lines_before;
    logic [31:0] status;
    clean_cluster(port);
    reg_write(REG_SNOOP_EN, port == 0 ? 32'h2 : 32'h1);
    poll_status(1 + port, 60);
    if (port == 0)
      u_cluster0.powered_down = 1'b1;
    else
      u_cluster1.powered_down = 1'b1;
    lines_before = u_scoreboard.downstream_lines;
    wait_cycles(250);
    status_read(status);
    if (!status[1 + port])
      bench_error($sformatf("STATUS.PORT%0d_IDLE reads 0 while that port is disabled", port));
    wait_cycles(250);
    if (u_scoreboard.downstream_lines - lines_before < 20)
      bench_error($sformatf("port %0d powered down: only %0d lines written in 500 cycles", port,
                            u_scoreboard.downstream_lines - lines_before));
    if (port == 0)
      u_cluster0.powered_down = 1'b0;
    else
      u_cluster1.powered_down = 1'b0;
    reg_write(REG_SNOOP_EN, 32'h3);
    if (refills_on) begin
      reg_write(REG_CTRL, 32'h1);
      poll_status(0, 100);
      reg_write(REG_CTRL, 32'h0);
      allow_allocation(port);
    end
  endtask

  // Both clusters powered down, so every write counts both snoops as clean
  task automatic both_ports_off();
    int lines_before;
    clean_cluster(0);
    clean_cluster(1);
    reg_write(REG_SNOOP_EN, 32'h0);
    poll_status(1, 60);
    poll_status(2, 60);
    u_cluster0.powered_down = 1'b1;
    u_cluster1.powered_down = 1'b1;
    lines_before = u_scoreboard.downstream_lines;
    wait_cycles(300);
    if (u_scoreboard.downstream_lines - lines_before < 20)
      bench_error($sformatf("both ports powered down: only %0d lines written in 300 cycles",
                            u_scoreboard.downstream_lines - lines_before));
    u_cluster0.powered_down = 1'b0;
    u_cluster1.powered_down = 1'b0;
    reg_write(REG_SNOOP_EN, 32'h3);
    reg_write(REG_CTRL, 32'h1);
    poll_status(0, 100);
    reg_write(REG_CTRL, 32'h0);
    allow_allocation(0);
    allow_allocation(1);
  endtask

  task automatic test_port_disable();
    logic [39:0] base;
    int writes;
    watchdog_cycles = 12000;
    base = 40'h0A_0000_0000;
    writes = refills_on ? 1000 : 560;
    u_cluster0.round_trip = 60;
    u_cluster1.round_trip = 90;
    u_cluster1.dirty_percent = 0;
    u_cluster0.dirty_percent = 40;
    u_master.aw_gap_percent = 40;
    start_bridge();
    fork
      for (int index = 0; index < writes; index++) begin
        logic [39:0] line_addr;
        line_addr = base + 40'(refills_on ? index % 64 : index) * 64;
        if (chance(50))
          push_line(line_addr, int'(random32() % 3));
        else
          u_master.push(random_unique(line_addr, 8'(random32() % 8)), STROBE_PARTIAL, W_WITH_AW);
        while (u_master.pending() > 8)
          @(negedge clk);
      end
      begin
        wait_cycles(300);
        cycle_port(1);
        wait_cycles(200);
        cycle_port(0);
        wait_cycles(100);
        both_ports_off();
      end
    join
    finish_test();
  endtask

  // Traffic for the reset test, stopped by a reset of the peers
  task automatic reset_traffic(input logic [39:0] base, input int writes);
    logic [39:0] line_addr;
    int          flavour;
    aw_t         aw;
    for (int index = 0; index < writes; index++) begin
      if (chance(50)) begin
        line_addr = base + 40'(random32() % 32) * 64;
        flavour = int'(random32() % 3);
        push_line(line_addr, flavour, int'(random32() % 3));
      end else begin
        line_addr = base + 40'(random32() % 32) * 64;
        aw = random_unique(line_addr, 8'(random32() % 4));
        u_master.push(aw, STROBE_PARTIAL, int'(random32() % 3));
      end
    end
  endtask

  // Access in the first cycle after a reset, which may end with pslverr
  task automatic first_access();
    logic [31:0] data;
    logic        slverr;
    logic        cut;
    register_access(1'b0, REG_ID, 32'd0, 4'h0, data, slverr, cut);
    if (!slverr && !cut && data !== ID_VALUE)
      bench_error($sformatf("first access after reset: ID reads %h without pslverr", data));
  endtask

  // Core-only reset after a drain with port 1 disabled and its cluster
  // powered down. A write waits at the pin while DRAIN is set after the
  // reset, software rewrites SNOOP_EN and clears DRAIN, and port 1 sees no AC.
  task automatic case_reset_drain_disabled_port(input logic [39:0] addr);
    int accepted_before;
    clean_cluster(1);
    reg_write(REG_SNOOP_EN, 32'h1);
    poll_status(2, 60);
    u_cluster1.powered_down = 1'b1;
    reg_write(REG_CTRL, 32'h1);
    poll_status(0, 100);
    accepted_before = u_scoreboard.accepted;
    u_master.push(with_attributes(make_aw(8'h5, addr, 8'd1, 3'd4, BURST_INCR, 3'b000)), STROBE_FULL, W_AFTER_AW);
    wait_cycles(20);
    core_reset(1'b0);
    poll_id();
    reg_expect(REG_CTRL, 32'h1);
    reg_expect(REG_SNOOP_EN, 32'h3);
    if (u_scoreboard.accepted != accepted_before || s_awvalid !== 1'b1)
      bench_error("reset with port 1 disabled: the write did not wait at the pin while DRAIN was set");
    core_setup(2'b01);
    wait_quiet(2000);
    if (u_scoreboard.accepted != accepted_before + 1)
      bench_error("reset with port 1 disabled: the waiting write was not accepted after DRAIN was cleared");

    // Power-up of port 1
    u_cluster1.powered_down = 1'b0;
    reg_write(REG_SNOOP_EN, 32'h3);
    reg_write(REG_CTRL, 32'h1);
    poll_status(0, 100);
    reg_write(REG_CTRL, 32'h0);
    allow_allocation(1);
    $display("reset with port 1 disabled: the write waited for DRAIN to clear and port 1 saw no AC");
  endtask

  // Drain with a master that raises AW and W together. No beat is taken
  // while the AW is refused, the bridge reports idle, and after the core
  // reset the write completes whole.
  task automatic case_drain_aw_with_w(input logic [39:0] addr);
    int accepted_before;
    int beats_before;
    reg_write(REG_CTRL, 32'h1);
    accepted_before = u_scoreboard.accepted;
    beats_before = u_master.w_beats_sent;
    u_master.push(with_attributes(make_aw(8'h6, addr, 8'd1, 3'd4, BURST_INCR, 3'b000)), STROBE_FULL, W_WITH_AW);
    repeat (64) begin
      @(negedge clk);
      if (s_wready !== 1'b0)
        bench_error("drain with AW and W together: s_wready high while the AW is refused");
    end
    if (s_awvalid !== 1'b1 || s_wvalid !== 1'b1)
      bench_error("testbench: the master does not offer AW and W together");
    poll_status(0, 20);
    core_reset(1'b0);
    poll_id();
    core_setup();
    wait_quiet(2000);
    if (u_scoreboard.accepted != accepted_before + 1 || u_master.w_beats_sent != beats_before + 2)
      bench_error($sformatf("drain with AW and W together: %0d writes and %0d beats taken after the reset, expected 1 and 2",
                            u_scoreboard.accepted - accepted_before, u_master.w_beats_sent - beats_before));
    $display("drain with AW and W together: no beat taken ahead of the AW, the write completed after the reset");
  endtask

  task automatic test_resets();
    logic [39:0] base;
    logic [31:0] data;
    logic        slverr;
    logic        cut;
    int          transfer_cycles;
    int          start_cycle;
    int          refused;
    int          landed_late;
    watchdog_cycles = 45000;
    base = 40'h0B_0000_0000;
    u_cluster0.round_trip = 24;
    u_cluster1.round_trip = 28;
    u_master.aw_gap_percent = 30;
    u_cache.latency = 20;
    start_bridge();

    // Core reset alone in mid-traffic, peers reset with it
    reset_traffic(base, 40);
    wait_cycles(150);
    core_reset(1'b1);
    u_master.push(with_attributes(make_aw(8'h1, base + 40'h800, 8'd3, 3'd4, BURST_INCR, 3'b000)), STROBE_FULL, W_WITH_AW);
    first_access();
    poll_id();
    reg_expect(REG_OUTSTANDING, 32'h0);
    reg_expect(REG_ERRORS, 32'h0);
    reg_expect(REG_STATUS, 32'h7);
    core_setup();
    reg_expect(REG_CTRL, 32'h0);
    reset_traffic(base + 40'h1000, 30);
    finish_test();

    // Access while the core is held in reset ends at once without effect
    #(0.3 * clk_period);
    rst_n = 1'b0;
    peer_rst_n = 1'b0;
    drain_shadow = 1'b1;
    wait_cycles(40);
    register_access(1'b1, REG_SNOOP_EN, 32'h0, 4'hF, data, slverr, cut);
    if (slverr !== 1'b1 || u_apb.wait_states != 0)
      bench_error($sformatf("write during the core reset: pslverr %b after %0d wait states, expected 1 at once",
                            slverr, u_apb.wait_states));
    wait_cycles(40);
    rst_n = 1'b1;
    peer_rst_n = 1'b1;
    first_access();
    core_setup();
    reg_expect(REG_SNOOP_EN, 32'h3);

    // APB reset alone in mid-traffic
    reset_traffic(base + 40'h2000, 60);
    wait_cycles(100);
    fork
      begin
        for (int index = 0; index < 3; index++)
          register_access(1'b0, REG_STATUS, 32'd0, 4'h0, data, slverr, cut);
      end
      begin
        wait_cycles(30);
        apb_reset();
      end
    join
    first_access();
    reg_expect(REG_CTRL, 32'h0);
    reg_expect(REG_SNOOP_EN, 32'h3);
    finish_test();

    // Drain, then core reset with live peers
    reset_traffic(base + 40'h3000, 80);
    wait_cycles(200);
    reg_write(REG_CTRL, 32'h1);
    poll_status(0, 100);
    if (u_scoreboard.outstanding != 0)
      bench_error("drain: BRIDGE_IDLE read 1 with writes outstanding at the pins");
    core_reset(1'b0);
    first_access();
    core_setup();
    finish_test();
    case_reset_drain_disabled_port(base + 40'h6000);
    case_drain_aw_with_w(base + 40'h6100);

    // Both resets together in mid-traffic
    reset_traffic(base + 40'h4000, 40);
    wait_cycles(150);
    fork
      core_reset(1'b1);
      apb_reset();
    join
    u_master.push(with_attributes(make_aw(8'h2, base + 40'h4800, 8'd1, 3'd4, BURST_INCR, 3'b000)), STROBE_FULL, W_WITH_AW);
    first_access();
    core_setup();
    finish_test();

    // Core reset in each cycle of a register transfer
    start_cycle = cycles;
    reg_write(REG_SNOOP_EN, 32'h3);
    transfer_cycles = cycles - start_cycle;
    $display("FIGURE register_write_cycles %0d", transfer_cycles);
    refused = 0;
    landed_late = 0;
    for (int offset = 0; offset <= transfer_cycles; offset++) begin
      fork
        register_access(1'b1, REG_SNOOP_EN, 32'h1, 4'hF, data, slverr, cut);
        begin
          @(posedge apb_psel);
          wait_cycles(offset);
          core_reset(1'b1);
        end
      join
      u_master.push(with_attributes(make_aw(8'h3, base + 40'h5000 + 40'(offset) * 64, 8'd3, 3'd4, BURST_INCR,
                                            3'b000)), STROBE_PARTIAL, W_WITH_AW);
      if (slverr || cut)
        refused++;
      register_access(1'b0, REG_SNOOP_EN, 32'd0, 4'h0, data, slverr, cut);
      if (!slverr && !cut && data != 32'h3 && data != 32'h1)
        bench_error($sformatf("SNOOP_EN reads %h after a core reset cut its write", data));
      if (!slverr && !cut && data == 32'h1)
        landed_late++;
      core_setup();
      wait_quiet(1000);
      reg_expect(REG_SNOOP_EN, 32'h3);
    end
    $display("FIGURE reset_cut_writes_refused %0d", refused);
    $display("FIGURE reset_cut_writes_landed_after_reset %0d", landed_late);
    finish_test();

    // Core reset at every phase of an APB access
    reset_cut_accesses();
    finish_test();
  endtask

  // Read of ID (kind 0), read of SNOOP_EN set to 1 (kind 1) or write of 0 to
  // CTRL (kind 2), with rst_n falling one step later in each pass, from the
  // setup phase until the access ends first. A cut access ends with pslverr,
  // or without it only if pready rose within APB_RESET_OKAY_CYCLES clk
  // cycles of rst_n falling and with the value from before the reset. Each
  // pass starts more than four pclk cycles after the release, when accesses
  // must be served, so ID is polled only at the end.
  task automatic reset_cut_access(input int kind, inout real okay_worst);
    logic        write;
    logic [11:0] addr;
    logic [31:0] expected;
    logic [31:0] data;
    logic        slverr;
    logic        cut;
    logic        ended_before;
    string       name;
    realtime     reset_fall;
    real         delay;
    int          step;
    int          refused;
    int          okay;
    int          start_cycle;
    start_cycle = cycles;
    write = kind == 2;
    addr = kind == 0 ? REG_ID : kind == 1 ? REG_SNOOP_EN : REG_CTRL;
    expected = kind == 0 ? ID_VALUE : 32'h1;
    name = kind == 0 ? "ID read" : kind == 1 ? "SNOOP_EN read" : "CTRL write";
    step = 0;
    refused = 0;
    okay = 0;
    do begin
      if (kind == 1)
        reg_write(REG_SNOOP_EN, expected);
      fork
        register_access(write, addr, 32'h0, 4'hF, data, slverr, cut);
        begin
          @(posedge apb_psel);
          #(step * RESET_STEP);
          reset_fall = $realtime;
          rst_n = 1'b0;
          drain_shadow = 1'b1;
          port_enable_shadow = 2'b11;
          #(RST_CYCLES * clk_period);
          rst_n = 1'b1;
          repeat (PRST_CYCLES) @(posedge pclk);
        end
      join

      delay = (pready_rise - reset_fall) / clk_period;
      ended_before = pready_rise < reset_fall;
      if (ended_before) begin
        if (slverr || !write && data !== expected)
          bench_error($sformatf("%s ended before the core reset with pslverr %b and data %h, expected 0 and %h",
                                name, slverr, data, expected));
      end else if (slverr) begin
        refused++;
      end else begin
        okay++;
        if (delay > okay_worst)
          okay_worst = delay;
        if (delay > APB_RESET_OKAY_CYCLES || !write && data !== expected)
          bench_error($sformatf("%s cut by a core reset ended without pslverr%s, pready %0.2f clk cycles after rst_n fell (at most %0.0f)",
                                name, write ? "" : $sformatf(" with data %h (expected %h)", data, expected), delay,
                                APB_RESET_OKAY_CYCLES));
      end
      step++;
    end while (!ended_before && step < 80);
    poll_id();
    if (!ended_before)
      bench_error($sformatf("%s still cut by a core reset %0.1f ns after its setup phase", name, step * RESET_STEP));
    $display("reset across an APB access, %s: %0d steps of %0.1f ns in %0d cycles, %0d cut with pslverr, %0d cut without it",
             name, step, RESET_STEP, cycles - start_cycle, refused, okay);
  endtask

  task automatic reset_cut_accesses();
    real okay_worst;
    okay_worst = 0.0;
    for (int kind = 0; kind < 3; kind++)
      reset_cut_access(kind, okay_worst);
    $display("FIGURE apb_reset_okay_max_clk_cycles %0.2f", okay_worst);
    core_setup();
  endtask

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    seed_models();
    if ($test$plusargs("with_refills")) begin
      refills_on = 1'b1;
      start_refills();
    end
    $display("test %s seed %0d clk period %0.3f ns", test_name, seed, clk_period);

    case (test_name)
      "full_queues":   test_full_queues();
      "idle":          test_idle();
      "sustained":     test_sustained();
      "small_writes":  test_small_writes();
      "refills":       test_refills();
      "random":        test_random();
      "errors":        test_errors();
      "dirty_streams": test_dirty_streams();
      "latency":       test_latency();
      "port_disable":  test_port_disable();
      "resets":        test_resets();
      default:         bench_error($sformatf("unknown test %s", test_name));
    endcase
    if (test_name != "idle" && u_scoreboard.downstream_lines == 0)
      bench_error("no line reached the system cache");
    if (refills_on)
      report_refills();
    finish_run();
  end

endmodule
