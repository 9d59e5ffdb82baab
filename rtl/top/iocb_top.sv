// ============================================================================
// iocb_top.sv
// I/O coherency bridge top level
// ============================================================================

module iocb_top
  import iocb_pkg::*;
(
  // Clocks, resets and test
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out,

  // ACE-Lite AW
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

  // ACE-Lite W
  input  logic         s_wvalid,
  output logic         s_wready,
  input  logic [127:0] s_wdata,
  input  logic [15:0]  s_wstrb,
  input  logic         s_wlast,

  // ACE-Lite B
  output logic         s_bvalid,
  input  logic         s_bready,
  output logic [7:0]   s_bid,
  output logic [1:0]   s_bresp,

  // Snoop port 0
  output logic         snp0_acvalid,
  input  logic         snp0_acready,
  output logic [39:0]  snp0_acaddr,
  output logic [3:0]   snp0_acsnoop,
  output logic [2:0]   snp0_acprot,
  input  logic         snp0_crvalid,
  output logic         snp0_crready,
  input  logic [4:0]   snp0_crresp,
  input  logic         snp0_cdvalid,
  output logic         snp0_cdready,
  input  logic [127:0] snp0_cddata,
  input  logic         snp0_cdlast,

  // Snoop port 1
  output logic         snp1_acvalid,
  input  logic         snp1_acready,
  output logic [39:0]  snp1_acaddr,
  output logic [3:0]   snp1_acsnoop,
  output logic [2:0]   snp1_acprot,
  input  logic         snp1_crvalid,
  output logic         snp1_crready,
  input  logic [4:0]   snp1_crresp,
  input  logic         snp1_cdvalid,
  output logic         snp1_cdready,
  input  logic [127:0] snp1_cddata,
  input  logic         snp1_cdlast,

  // AXI4 write master
  output logic         m_awvalid,
  input  logic         m_awready,
  output logic [4:0]   m_awid,
  output logic [39:0]  m_awaddr,
  output logic [7:0]   m_awlen,
  output logic [2:0]   m_awsize,
  output logic [1:0]   m_awburst,
  output logic         m_awlock,
  output logic [3:0]   m_awcache,
  output logic [2:0]   m_awprot,
  output logic [3:0]   m_awqos,
  output logic [3:0]   m_awregion,
  output logic         m_wvalid,
  input  logic         m_wready,
  output logic [127:0] m_wdata,
  output logic [15:0]  m_wstrb,
  output logic         m_wlast,
  input  logic         m_bvalid,
  output logic         m_bready,
  input  logic [4:0]   m_bid,
  input  logic [1:0]   m_bresp,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  input  logic [2:0]   apb_pprot,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);

  // --------------------------------------------------------------------------
  // Internal nets
  // --------------------------------------------------------------------------

  // Resets
  logic                         core_sync_n;
  logic                         core_rst_n;
  logic                         apb_rst_n;

  // South slices to ingress
  logic                         in_awvalid;
  logic                         in_awready;
  logic [7:0]                   in_awid;
  logic [39:0]                  in_awaddr;
  logic [7:0]                   in_awlen;
  logic [2:0]                   in_awsize;
  logic [1:0]                   in_awburst;
  logic                         in_awlock;
  logic [3:0]                   in_awcache;
  logic [2:0]                   in_awprot;
  logic [3:0]                   in_awqos;
  logic [3:0]                   in_awregion;
  logic [2:0]                   in_awsnoop;
  logic [1:0]                   in_awdomain;
  logic [1:0]                   in_awbar;
  logic                         in_wvalid;
  logic                         in_wready;
  logic [127:0]                 in_wdata;
  logic [15:0]                  in_wstrb;
  logic                         in_wlast;
  logic                         in_bvalid;
  logic                         in_bready;
  logic [7:0]                   in_bid;
  logic [1:0]                   in_bresp;

  // North slices to ingress
  logic                         in0_acvalid;
  logic                         in0_acready;
  logic [39:0]                  in0_acaddr;
  logic [3:0]                   in0_acsnoop;
  logic [2:0]                   in0_acprot;
  logic                         in0_crvalid;
  logic                         in0_crready;
  logic [4:0]                   in0_crresp;
  logic                         in1_acvalid;
  logic                         in1_acready;
  logic [39:0]                  in1_acaddr;
  logic [3:0]                   in1_acsnoop;
  logic [2:0]                   in1_acprot;
  logic                         in1_crvalid;
  logic                         in1_crready;
  logic [4:0]                   in1_crresp;
  logic                         sdt0_valid;
  logic [TAG_W-1:0]             sdt0_tag;
  logic                         sdt1_valid;
  logic [TAG_W-1:0]             sdt1_tag;

  // Ingress to banks
  logic [NUM_BANKS-1:0]         alloc_valid;
  logic [ENTRY_W-1:0]           alloc_entry;
  logic [LADDR_W-1:0]           alloc_laddr;
  logic [WNUM_W-1:0]            alloc_wnum;
  logic                         alloc_full;
  logic [4:0]                   alloc_beats;
  logic [3:0]                   alloc_cache;
  logic [2:0]                   alloc_prot;
  logic [3:0]                   alloc_qos;
  logic [3:0]                   alloc_region;
  logic [NUM_BANKS-1:0]         wd_valid;
  logic [ENTRY_W-1:0]           wd_entry;
  logic [1:0]                   wd_row;
  logic [DATA_W-1:0]            wd_data;
  logic [STRB_W-1:0]            wd_strb;
  logic [NUM_BANKS-1:0]         wd_credit;
  logic [2*NUM_BANKS-1:0]       snp_valid;
  logic [2*ENTRY_W-1:0]         snp_entry;
  logic [1:0]                   snp_dirty;
  logic [1:0]                   snp_error;
  logic [NUM_BANKS-1:0]         free_valid;
  logic [NUM_BANKS*ENTRY_W-1:0] free_entry;
  logic [NUM_BANKS-1:0]         done_up_valid;
  logic [NUM_BANKS*WNUM_W-1:0]  done_up_wnum;
  logic [NUM_BANKS*2-1:0]       done_up_resp;

  // Snoop data to banks
  logic [NUM_BANKS-1:0]         sd_valid;
  logic [ENTRY_W-1:0]           sd_entry;
  logic [1:0]                   sd_row;
  logic [DATA_W-1:0]            sd_data;

  // Banks to the arbiter and back
  logic [NUM_BANKS-1:0]         cm_valid;
  logic [NUM_BANKS*TRK_W-1:0]   cm_trk;
  logic [NUM_BANKS*LADDR_W-1:0] cm_laddr;
  logic [NUM_BANKS*4-1:0]       cm_cache;
  logic [NUM_BANKS*3-1:0]       cm_prot;
  logic [NUM_BANKS*4-1:0]       cm_qos;
  logic [NUM_BANKS*4-1:0]       cm_region;
  logic [NUM_BANKS-1:0]         cm_credit;
  logic [NUM_BANKS-1:0]         rd_req;
  logic [NUM_BANKS-1:0]         rd_valid;
  logic [NUM_BANKS*DATA_W-1:0]  rd_data;
  logic [NUM_BANKS*STRB_W-1:0]  rd_strb;
  logic [NUM_BANKS-1:0]         rd_last;
  logic [NUM_BANKS-1:0]         done_valid;
  logic [TRK_W-1:0]             done_trk;
  logic [1:0]                   done_resp;

  // Register crossing
  logic                         reg_req;
  logic [11:0]                  reg_addr;
  logic [31:0]                  reg_wdata;
  logic [3:0]                   reg_wstrb;
  logic                         reg_write;
  logic                         reg_ack;
  logic [31:0]                  reg_rdata;
  logic                         reg_err;

  // Ingress registers and status
  logic                         cfg_req;
  logic                         cfg_write;
  logic [7:0]                   cfg_addr;
  logic [31:0]                  cfg_wdata;
  logic [3:0]                   cfg_wstrb;
  logic                         cfg_ack;
  logic [31:0]                  cfg_rdata;
  logic                         cfg_err;
  logic [1:0]                   cfg_snoop_en;
  logic                         cfg_drain;
  logic                         cfg_idle;
  logic [1:0]                   cfg_port_idle;
  logic                         south_idle;
  logic                         north_idle;
  logic                         east_idle;
  logic                         bridge_idle;
  logic [1:0]                   port_idle;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  iocb_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_sync_n)
  );

  // Retimed once, as in each partition, so the whole core leaves reset on
  // the same edge.
  always_ff @(posedge clk) begin
    core_rst_n <= core_sync_n;
  end

  iocb_reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  // --------------------------------------------------------------------------
  // South port
  // --------------------------------------------------------------------------

  iocb_south_port u_south (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .rst_next_n       (core_sync_n),
    .test_mode        (test_mode),
    .drain            (cfg_drain),
    .idle             (south_idle),
    .s_awvalid        (s_awvalid),
    .s_awready        (s_awready),
    .s_awid           (s_awid),
    .s_awaddr         (s_awaddr),
    .s_awlen          (s_awlen),
    .s_awsize         (s_awsize),
    .s_awburst        (s_awburst),
    .s_awlock         (s_awlock),
    .s_awcache        (s_awcache),
    .s_awprot         (s_awprot),
    .s_awqos          (s_awqos),
    .s_awregion       (s_awregion),
    .s_awsnoop        (s_awsnoop),
    .s_awdomain       (s_awdomain),
    .s_awbar          (s_awbar),
    .s_wvalid         (s_wvalid),
    .s_wready         (s_wready),
    .s_wdata          (s_wdata),
    .s_wstrb          (s_wstrb),
    .s_wlast          (s_wlast),
    .s_bvalid         (s_bvalid),
    .s_bready         (s_bready),
    .s_bid            (s_bid),
    .s_bresp          (s_bresp),
    .ingress_awvalid  (in_awvalid),
    .ingress_awready  (in_awready),
    .ingress_awid     (in_awid),
    .ingress_awaddr   (in_awaddr),
    .ingress_awlen    (in_awlen),
    .ingress_awsize   (in_awsize),
    .ingress_awburst  (in_awburst),
    .ingress_awlock   (in_awlock),
    .ingress_awcache  (in_awcache),
    .ingress_awprot   (in_awprot),
    .ingress_awqos    (in_awqos),
    .ingress_awregion (in_awregion),
    .ingress_awsnoop  (in_awsnoop),
    .ingress_awdomain (in_awdomain),
    .ingress_awbar    (in_awbar),
    .ingress_wvalid   (in_wvalid),
    .ingress_wready   (in_wready),
    .ingress_wdata    (in_wdata),
    .ingress_wstrb    (in_wstrb),
    .ingress_wlast    (in_wlast),
    .ingress_bvalid   (in_bvalid),
    .ingress_bready   (in_bready),
    .ingress_bid      (in_bid),
    .ingress_bresp    (in_bresp)
  );

  // --------------------------------------------------------------------------
  // North port
  // --------------------------------------------------------------------------

  iocb_north_port u_north (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .rst_next_n        (core_sync_n),
    .test_mode         (test_mode),
    .ingress_port_idle (cfg_port_idle),
    .port_idle         (port_idle),
    .idle              (north_idle),
    .snp0_acvalid      (snp0_acvalid),
    .snp0_acready      (snp0_acready),
    .snp0_acaddr       (snp0_acaddr),
    .snp0_acsnoop      (snp0_acsnoop),
    .snp0_acprot       (snp0_acprot),
    .snp0_crvalid      (snp0_crvalid),
    .snp0_crready      (snp0_crready),
    .snp0_crresp       (snp0_crresp),
    .snp0_cdvalid      (snp0_cdvalid),
    .snp0_cdready      (snp0_cdready),
    .snp0_cddata       (snp0_cddata),
    .snp0_cdlast       (snp0_cdlast),
    .snp1_acvalid      (snp1_acvalid),
    .snp1_acready      (snp1_acready),
    .snp1_acaddr       (snp1_acaddr),
    .snp1_acsnoop      (snp1_acsnoop),
    .snp1_acprot       (snp1_acprot),
    .snp1_crvalid      (snp1_crvalid),
    .snp1_crready      (snp1_crready),
    .snp1_crresp       (snp1_crresp),
    .snp1_cdvalid      (snp1_cdvalid),
    .snp1_cdready      (snp1_cdready),
    .snp1_cddata       (snp1_cddata),
    .snp1_cdlast       (snp1_cdlast),
    .ingress0_acvalid  (in0_acvalid),
    .ingress0_acready  (in0_acready),
    .ingress0_acaddr   (in0_acaddr),
    .ingress0_acsnoop  (in0_acsnoop),
    .ingress0_acprot   (in0_acprot),
    .ingress0_crvalid  (in0_crvalid),
    .ingress0_crready  (in0_crready),
    .ingress0_crresp   (in0_crresp),
    .ingress1_acvalid  (in1_acvalid),
    .ingress1_acready  (in1_acready),
    .ingress1_acaddr   (in1_acaddr),
    .ingress1_acsnoop  (in1_acsnoop),
    .ingress1_acprot   (in1_acprot),
    .ingress1_crvalid  (in1_crvalid),
    .ingress1_crready  (in1_crready),
    .ingress1_crresp   (in1_crresp),
    .sdt0_valid        (sdt0_valid),
    .sdt0_tag          (sdt0_tag),
    .sdt1_valid        (sdt1_valid),
    .sdt1_tag          (sdt1_tag),
    .sd_valid          (sd_valid),
    .sd_entry          (sd_entry),
    .sd_row            (sd_row),
    .sd_data           (sd_data)
  );

  // --------------------------------------------------------------------------
  // East port
  // --------------------------------------------------------------------------

  iocb_east_port u_east (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .rst_next_n (core_sync_n),
    .test_mode  (test_mode),
    .idle       (east_idle),
    .cm_valid   (cm_valid),
    .cm_trk     (cm_trk),
    .cm_laddr   (cm_laddr),
    .cm_cache   (cm_cache),
    .cm_prot    (cm_prot),
    .cm_qos     (cm_qos),
    .cm_region  (cm_region),
    .cm_credit  (cm_credit),
    .rd_req     (rd_req),
    .rd_valid   (rd_valid),
    .rd_data    (rd_data),
    .rd_strb    (rd_strb),
    .rd_last    (rd_last),
    .done_valid (done_valid),
    .done_trk   (done_trk),
    .done_resp  (done_resp),
    .m_awvalid  (m_awvalid),
    .m_awready  (m_awready),
    .m_awid     (m_awid),
    .m_awaddr   (m_awaddr),
    .m_awlen    (m_awlen),
    .m_awsize   (m_awsize),
    .m_awburst  (m_awburst),
    .m_awlock   (m_awlock),
    .m_awcache  (m_awcache),
    .m_awprot   (m_awprot),
    .m_awqos    (m_awqos),
    .m_awregion (m_awregion),
    .m_wvalid   (m_wvalid),
    .m_wready   (m_wready),
    .m_wdata    (m_wdata),
    .m_wstrb    (m_wstrb),
    .m_wlast    (m_wlast),
    .m_bvalid   (m_bvalid),
    .m_bready   (m_bready),
    .m_bid      (m_bid),
    .m_bresp    (m_bresp)
  );

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  // An access is started from its setup phase, so penable is not needed, and
  // pprot is not checked.
  iocb_apb_bridge u_apb (
    .pclk      (pclk),
    .rst_n     (apb_rst_n),
    .test_mode (test_mode),
    .psel      (apb_psel),
    .pwrite    (apb_pwrite),
    .paddr     (apb_paddr),
    .pwdata    (apb_pwdata),
    .pstrb     (apb_pstrb),
    .prdata    (apb_prdata),
    .pready    (apb_pready),
    .pslverr   (apb_pslverr),
    .req       (reg_req),
    .req_addr  (reg_addr),
    .req_wdata (reg_wdata),
    .req_wstrb (reg_wstrb),
    .req_write (reg_write),
    .ack       (reg_ack),
    .ack_rdata (reg_rdata),
    .ack_err   (reg_err),
    .core_run  (core_rst_n)
  );

  assign bridge_idle = cfg_idle & south_idle & north_idle & east_idle & (&port_idle);

  iocb_registers u_registers (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .req         (reg_req),
    .req_addr    (reg_addr),
    .req_wdata   (reg_wdata),
    .req_wstrb   (reg_wstrb),
    .req_write   (reg_write),
    .ack         (reg_ack),
    .ack_rdata   (reg_rdata),
    .ack_err     (reg_err),
    .cfg_req     (cfg_req),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_wstrb   (cfg_wstrb),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .cfg_err     (cfg_err),
    .drain       (cfg_drain),
    .snoop_en    (cfg_snoop_en),
    .bridge_idle (bridge_idle),
    .port_idle   (port_idle)
  );

  // --------------------------------------------------------------------------
  // Ingress partition
  // --------------------------------------------------------------------------

  ingress u_ingress (
    .clk           (clk),
    .rst_n         (core_sync_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[19:16]),
    .scan_out      (scan_out[19:16]),
    .s_awvalid     (in_awvalid),
    .s_awready     (in_awready),
    .s_awid        (in_awid),
    .s_awaddr      (in_awaddr),
    .s_awlen       (in_awlen),
    .s_awsize      (in_awsize),
    .s_awburst     (in_awburst),
    .s_awlock      (in_awlock),
    .s_awcache     (in_awcache),
    .s_awprot      (in_awprot),
    .s_awqos       (in_awqos),
    .s_awregion    (in_awregion),
    .s_awsnoop     (in_awsnoop),
    .s_awdomain    (in_awdomain),
    .s_awbar       (in_awbar),
    .s_wvalid      (in_wvalid),
    .s_wready      (in_wready),
    .s_wdata       (in_wdata),
    .s_wstrb       (in_wstrb),
    .s_wlast       (in_wlast),
    .s_bvalid      (in_bvalid),
    .s_bready      (in_bready),
    .s_bid         (in_bid),
    .s_bresp       (in_bresp),
    .snp0_acvalid  (in0_acvalid),
    .snp0_acready  (in0_acready),
    .snp0_acaddr   (in0_acaddr),
    .snp0_acsnoop  (in0_acsnoop),
    .snp0_acprot   (in0_acprot),
    .snp0_crvalid  (in0_crvalid),
    .snp0_crready  (in0_crready),
    .snp0_crresp   (in0_crresp),
    .snp1_acvalid  (in1_acvalid),
    .snp1_acready  (in1_acready),
    .snp1_acaddr   (in1_acaddr),
    .snp1_acsnoop  (in1_acsnoop),
    .snp1_acprot   (in1_acprot),
    .snp1_crvalid  (in1_crvalid),
    .snp1_crready  (in1_crready),
    .snp1_crresp   (in1_crresp),
    .alloc_valid   (alloc_valid),
    .alloc_entry   (alloc_entry),
    .alloc_laddr   (alloc_laddr),
    .alloc_wnum    (alloc_wnum),
    .alloc_full    (alloc_full),
    .alloc_beats   (alloc_beats),
    .alloc_cache   (alloc_cache),
    .alloc_prot    (alloc_prot),
    .alloc_qos     (alloc_qos),
    .alloc_region  (alloc_region),
    .wd_valid      (wd_valid),
    .wd_entry      (wd_entry),
    .wd_row        (wd_row),
    .wd_data       (wd_data),
    .wd_strb       (wd_strb),
    .wd_credit     (wd_credit),
    .snp_valid     (snp_valid),
    .snp_entry     (snp_entry),
    .snp_dirty     (snp_dirty),
    .snp_error     (snp_error),
    .free_valid    (free_valid),
    .free_entry    (free_entry),
    .done_valid    (done_up_valid),
    .done_wnum     (done_up_wnum),
    .done_resp     (done_up_resp),
    .sdt0_valid    (sdt0_valid),
    .sdt0_tag      (sdt0_tag),
    .sdt1_valid    (sdt1_valid),
    .sdt1_tag      (sdt1_tag),
    .cfg_req       (cfg_req),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_wstrb     (cfg_wstrb),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .cfg_err       (cfg_err),
    .cfg_snoop_en  (cfg_snoop_en),
    .cfg_drain     (cfg_drain),
    .cfg_idle      (cfg_idle),
    .cfg_port_idle (cfg_port_idle)
  );

  // --------------------------------------------------------------------------
  // Merge bank partitions
  // --------------------------------------------------------------------------

  merge_bank u_bank0 (
    .clk           (clk),
    .rst_n         (core_sync_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0]),
    .alloc_valid   (alloc_valid[0]),
    .alloc_entry   (alloc_entry),
    .alloc_laddr   (alloc_laddr),
    .alloc_wnum    (alloc_wnum),
    .alloc_full    (alloc_full),
    .alloc_beats   (alloc_beats),
    .alloc_cache   (alloc_cache),
    .alloc_prot    (alloc_prot),
    .alloc_qos     (alloc_qos),
    .alloc_region  (alloc_region),
    .wd_valid      (wd_valid[0]),
    .wd_entry      (wd_entry),
    .wd_row        (wd_row),
    .wd_data       (wd_data),
    .wd_strb       (wd_strb),
    .wd_credit     (wd_credit[0]),
    .snp_valid     (snp_valid[1:0]),
    .snp_entry     (snp_entry),
    .snp_dirty     (snp_dirty),
    .snp_error     (snp_error),
    .sd_valid      (sd_valid[0]),
    .sd_entry      (sd_entry),
    .sd_row        (sd_row),
    .sd_data       (sd_data),
    .free_valid    (free_valid[0]),
    .free_entry    (free_entry[0*ENTRY_W +: ENTRY_W]),
    .cm_valid      (cm_valid[0]),
    .cm_trk        (cm_trk[0*TRK_W +: TRK_W]),
    .cm_laddr      (cm_laddr[0*LADDR_W +: LADDR_W]),
    .cm_cache      (cm_cache[0*4 +: 4]),
    .cm_prot       (cm_prot[0*3 +: 3]),
    .cm_qos        (cm_qos[0*4 +: 4]),
    .cm_region     (cm_region[0*4 +: 4]),
    .cm_credit     (cm_credit[0]),
    .rd_req        (rd_req[0]),
    .rd_valid      (rd_valid[0]),
    .rd_data       (rd_data[0*DATA_W +: DATA_W]),
    .rd_strb       (rd_strb[0*STRB_W +: STRB_W]),
    .rd_last       (rd_last[0]),
    .done_valid    (done_valid[0]),
    .done_trk      (done_trk),
    .done_resp     (done_resp),
    .done_up_valid (done_up_valid[0]),
    .done_up_wnum  (done_up_wnum[0*WNUM_W +: WNUM_W]),
    .done_up_resp  (done_up_resp[0*2 +: 2])
  );

  merge_bank u_bank1 (
    .clk           (clk),
    .rst_n         (core_sync_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4]),
    .alloc_valid   (alloc_valid[1]),
    .alloc_entry   (alloc_entry),
    .alloc_laddr   (alloc_laddr),
    .alloc_wnum    (alloc_wnum),
    .alloc_full    (alloc_full),
    .alloc_beats   (alloc_beats),
    .alloc_cache   (alloc_cache),
    .alloc_prot    (alloc_prot),
    .alloc_qos     (alloc_qos),
    .alloc_region  (alloc_region),
    .wd_valid      (wd_valid[1]),
    .wd_entry      (wd_entry),
    .wd_row        (wd_row),
    .wd_data       (wd_data),
    .wd_strb       (wd_strb),
    .wd_credit     (wd_credit[1]),
    .snp_valid     (snp_valid[3:2]),
    .snp_entry     (snp_entry),
    .snp_dirty     (snp_dirty),
    .snp_error     (snp_error),
    .sd_valid      (sd_valid[1]),
    .sd_entry      (sd_entry),
    .sd_row        (sd_row),
    .sd_data       (sd_data),
    .free_valid    (free_valid[1]),
    .free_entry    (free_entry[1*ENTRY_W +: ENTRY_W]),
    .cm_valid      (cm_valid[1]),
    .cm_trk        (cm_trk[1*TRK_W +: TRK_W]),
    .cm_laddr      (cm_laddr[1*LADDR_W +: LADDR_W]),
    .cm_cache      (cm_cache[1*4 +: 4]),
    .cm_prot       (cm_prot[1*3 +: 3]),
    .cm_qos        (cm_qos[1*4 +: 4]),
    .cm_region     (cm_region[1*4 +: 4]),
    .cm_credit     (cm_credit[1]),
    .rd_req        (rd_req[1]),
    .rd_valid      (rd_valid[1]),
    .rd_data       (rd_data[1*DATA_W +: DATA_W]),
    .rd_strb       (rd_strb[1*STRB_W +: STRB_W]),
    .rd_last       (rd_last[1]),
    .done_valid    (done_valid[1]),
    .done_trk      (done_trk),
    .done_resp     (done_resp),
    .done_up_valid (done_up_valid[1]),
    .done_up_wnum  (done_up_wnum[1*WNUM_W +: WNUM_W]),
    .done_up_resp  (done_up_resp[1*2 +: 2])
  );

  merge_bank u_bank2 (
    .clk           (clk),
    .rst_n         (core_sync_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8]),
    .alloc_valid   (alloc_valid[2]),
    .alloc_entry   (alloc_entry),
    .alloc_laddr   (alloc_laddr),
    .alloc_wnum    (alloc_wnum),
    .alloc_full    (alloc_full),
    .alloc_beats   (alloc_beats),
    .alloc_cache   (alloc_cache),
    .alloc_prot    (alloc_prot),
    .alloc_qos     (alloc_qos),
    .alloc_region  (alloc_region),
    .wd_valid      (wd_valid[2]),
    .wd_entry      (wd_entry),
    .wd_row        (wd_row),
    .wd_data       (wd_data),
    .wd_strb       (wd_strb),
    .wd_credit     (wd_credit[2]),
    .snp_valid     (snp_valid[5:4]),
    .snp_entry     (snp_entry),
    .snp_dirty     (snp_dirty),
    .snp_error     (snp_error),
    .sd_valid      (sd_valid[2]),
    .sd_entry      (sd_entry),
    .sd_row        (sd_row),
    .sd_data       (sd_data),
    .free_valid    (free_valid[2]),
    .free_entry    (free_entry[2*ENTRY_W +: ENTRY_W]),
    .cm_valid      (cm_valid[2]),
    .cm_trk        (cm_trk[2*TRK_W +: TRK_W]),
    .cm_laddr      (cm_laddr[2*LADDR_W +: LADDR_W]),
    .cm_cache      (cm_cache[2*4 +: 4]),
    .cm_prot       (cm_prot[2*3 +: 3]),
    .cm_qos        (cm_qos[2*4 +: 4]),
    .cm_region     (cm_region[2*4 +: 4]),
    .cm_credit     (cm_credit[2]),
    .rd_req        (rd_req[2]),
    .rd_valid      (rd_valid[2]),
    .rd_data       (rd_data[2*DATA_W +: DATA_W]),
    .rd_strb       (rd_strb[2*STRB_W +: STRB_W]),
    .rd_last       (rd_last[2]),
    .done_valid    (done_valid[2]),
    .done_trk      (done_trk),
    .done_resp     (done_resp),
    .done_up_valid (done_up_valid[2]),
    .done_up_wnum  (done_up_wnum[2*WNUM_W +: WNUM_W]),
    .done_up_resp  (done_up_resp[2*2 +: 2])
  );

  merge_bank u_bank3 (
    .clk           (clk),
    .rst_n         (core_sync_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12]),
    .alloc_valid   (alloc_valid[3]),
    .alloc_entry   (alloc_entry),
    .alloc_laddr   (alloc_laddr),
    .alloc_wnum    (alloc_wnum),
    .alloc_full    (alloc_full),
    .alloc_beats   (alloc_beats),
    .alloc_cache   (alloc_cache),
    .alloc_prot    (alloc_prot),
    .alloc_qos     (alloc_qos),
    .alloc_region  (alloc_region),
    .wd_valid      (wd_valid[3]),
    .wd_entry      (wd_entry),
    .wd_row        (wd_row),
    .wd_data       (wd_data),
    .wd_strb       (wd_strb),
    .wd_credit     (wd_credit[3]),
    .snp_valid     (snp_valid[7:6]),
    .snp_entry     (snp_entry),
    .snp_dirty     (snp_dirty),
    .snp_error     (snp_error),
    .sd_valid      (sd_valid[3]),
    .sd_entry      (sd_entry),
    .sd_row        (sd_row),
    .sd_data       (sd_data),
    .free_valid    (free_valid[3]),
    .free_entry    (free_entry[3*ENTRY_W +: ENTRY_W]),
    .cm_valid      (cm_valid[3]),
    .cm_trk        (cm_trk[3*TRK_W +: TRK_W]),
    .cm_laddr      (cm_laddr[3*LADDR_W +: LADDR_W]),
    .cm_cache      (cm_cache[3*4 +: 4]),
    .cm_prot       (cm_prot[3*3 +: 3]),
    .cm_qos        (cm_qos[3*4 +: 4]),
    .cm_region     (cm_region[3*4 +: 4]),
    .cm_credit     (cm_credit[3]),
    .rd_req        (rd_req[3]),
    .rd_valid      (rd_valid[3]),
    .rd_data       (rd_data[3*DATA_W +: DATA_W]),
    .rd_strb       (rd_strb[3*STRB_W +: STRB_W]),
    .rd_last       (rd_last[3]),
    .done_valid    (done_valid[3]),
    .done_trk      (done_trk),
    .done_resp     (done_resp),
    .done_up_valid (done_up_valid[3]),
    .done_up_wnum  (done_up_wnum[3*WNUM_W +: WNUM_W]),
    .done_up_resp  (done_up_resp[3*2 +: 2])
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // The chains of the top's own flops are stitched after synthesis, so their
  // outputs read 0 in the RTL.
  assign scan_out[23:20] = 4'b0000;

endmodule
