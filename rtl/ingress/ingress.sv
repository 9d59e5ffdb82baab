// ============================================================================
// ingress.sv
// Ingress partition of the coherency bridge
// ============================================================================

module ingress
  import iocb_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [3:0]                    scan_in,
  output logic [3:0]                    scan_out,

  // ACE-Lite AW
  input  logic                          s_awvalid,
  output logic                          s_awready,
  input  logic [ID_W-1:0]               s_awid,
  input  logic [ADDR_W-1:0]             s_awaddr,
  input  logic [7:0]                    s_awlen,
  input  logic [2:0]                    s_awsize,
  input  logic [1:0]                    s_awburst,
  input  logic                          s_awlock,
  input  logic [3:0]                    s_awcache,
  input  logic [2:0]                    s_awprot,
  input  logic [3:0]                    s_awqos,
  input  logic [3:0]                    s_awregion,
  input  logic [2:0]                    s_awsnoop,
  input  logic [1:0]                    s_awdomain,
  input  logic [1:0]                    s_awbar,

  // ACE-Lite W
  input  logic                          s_wvalid,
  output logic                          s_wready,
  input  logic [DATA_W-1:0]             s_wdata,
  input  logic [STRB_W-1:0]             s_wstrb,
  input  logic                          s_wlast,

  // ACE-Lite B
  output logic                          s_bvalid,
  input  logic                          s_bready,
  output logic [ID_W-1:0]               s_bid,
  output logic [1:0]                    s_bresp,

  // Snoop port 0
  output logic                          snp0_acvalid,
  input  logic                          snp0_acready,
  output logic [ADDR_W-1:0]             snp0_acaddr,
  output logic [3:0]                    snp0_acsnoop,
  output logic [2:0]                    snp0_acprot,
  input  logic                          snp0_crvalid,
  output logic                          snp0_crready,
  input  logic [4:0]                    snp0_crresp,

  // Snoop port 1
  output logic                          snp1_acvalid,
  input  logic                          snp1_acready,
  output logic [ADDR_W-1:0]             snp1_acaddr,
  output logic [3:0]                    snp1_acsnoop,
  output logic [2:0]                    snp1_acprot,
  input  logic                          snp1_crvalid,
  output logic                          snp1_crready,
  input  logic [4:0]                    snp1_crresp,

  // Line allocation
  output logic [NUM_BANKS-1:0]          alloc_valid,
  output logic [ENTRY_W-1:0]            alloc_entry,
  output logic [LADDR_W-1:0]            alloc_laddr,
  output logic [WNUM_W-1:0]             alloc_wnum,
  output logic                          alloc_full,
  output logic [4:0]                    alloc_beats,
  output logic [3:0]                    alloc_cache,
  output logic [2:0]                    alloc_prot,
  output logic [3:0]                    alloc_qos,
  output logic [3:0]                    alloc_region,

  // Write data
  output logic [NUM_BANKS-1:0]          wd_valid,
  output logic [ENTRY_W-1:0]            wd_entry,
  output logic [1:0]                    wd_row,
  output logic [DATA_W-1:0]             wd_data,
  output logic [STRB_W-1:0]             wd_strb,
  input  logic [NUM_BANKS-1:0]          wd_credit,

  // Snoop status
  output logic [2*NUM_BANKS-1:0]        snp_valid,
  output logic [2*ENTRY_W-1:0]          snp_entry,
  output logic [1:0]                    snp_dirty,
  output logic [1:0]                    snp_error,

  // Freed lines
  input  logic [NUM_BANKS-1:0]          free_valid,
  input  logic [NUM_BANKS*ENTRY_W-1:0]  free_entry,

  // Write completions
  input  logic [NUM_BANKS-1:0]          done_valid,
  input  logic [NUM_BANKS*WNUM_W-1:0]   done_wnum,
  input  logic [NUM_BANKS*2-1:0]        done_resp,

  // Snoop data tags
  output logic                          sdt0_valid,
  output logic [TAG_W-1:0]              sdt0_tag,
  output logic                          sdt1_valid,
  output logic [TAG_W-1:0]              sdt1_tag,

  // Configuration and status
  input  logic                          cfg_req,
  input  logic                          cfg_write,
  input  logic [7:0]                    cfg_addr,
  input  logic [31:0]                   cfg_wdata,
  input  logic [3:0]                    cfg_wstrb,
  output logic                          cfg_ack,
  output logic [31:0]                   cfg_rdata,
  output logic                          cfg_err,
  input  logic [1:0]                    cfg_snoop_en,
  input  logic                          cfg_drain,
  output logic                          cfg_idle,
  output logic [1:0]                    cfg_port_idle
);

  localparam int AW_BITS = ID_W + ADDR_W + 8 + 3 + 2 + 4 + 3 + 4 + 4 + 3 + 2 + 2;
  localparam int W_BITS  = DATA_W + STRB_W + 1;

  // Reset and clocks
  logic                          rst_q;
  logic                          force_open;
  logic                          root_clk;
  logic                          aw_clk;
  logic                          w_clk;
  logic                          trk_clk;
  logic                          snp_clk;
  logic                          root_enable;
  logic                          aw_enable;
  logic                          w_enable;
  logic                          trk_enable;
  logic                          snp_enable;

  // Always-on input registers
  logic [1:0]                    snoop_en_q;
  logic [NUM_BANKS-1:0]          free_valid_q;
  logic [NUM_BANKS*ENTRY_W-1:0]  free_entry_q;
  logic                          free_clk;
  logic [NUM_BANKS-1:0]          done_valid_q;
  logic [NUM_BANKS*WNUM_W-1:0]   done_wnum_q;
  logic [NUM_BANKS*2-1:0]        done_resp_q;
  logic                          done_clk;

  // AW buffer
  logic [AW_BITS-1:0]            aw_in;
  logic [AW_BITS-1:0]            aw_head;
  logic                          aw_valid;
  logic                          aw_pop;
  logic [ID_W-1:0]               aw_id;
  logic [ADDR_W-1:0]             aw_addr;
  logic [7:0]                    aw_len;
  logic [2:0]                    aw_size;
  logic [1:0]                    aw_burst;
  logic [3:0]                    aw_cache;
  logic [2:0]                    aw_prot;
  logic [3:0]                    aw_qos;
  logic [3:0]                    aw_region;
  logic [2:0]                    aw_snoop;
  logic [1:0]                    aw_domain;
  logic [1:0]                    aw_bar;

  // W buffer
  logic [W_BITS-1:0]             w_head;
  logic                          w_valid;
  logic                          w_pop;

  // Acceptance
  logic                          accept;
  logic                          accept_legal;
  logic                          accept_data;
  logic                          d_valid;
  logic                          d_legal;
  logic                          d_barrier;
  logic                          d_full;
  logic [ID_W-1:0]               d_id;
  logic [1:0]                    d_bank;
  logic [LADDR_W-1:0]            d_laddr;
  logic [ENTRY_W-1:0]            d_entry;
  logic [5:0]                    d_offset;
  logic [2:0]                    d_size;
  logic [5:0]                    d_wrap_mask;
  logic [2:0]                    d_prot;

  // Resources
  logic [NUM_BANKS-1:0]          line_free;
  logic [NUM_BANKS*ENTRY_W-1:0]  line_pick;
  logic                          tracker_room;
  logic [WNUM_W-1:0]             tracker_tail;
  logic                          drop_done;
  logic [WNUM_W-1:0]             drop_wnum;
  logic                          job_room;
  logic [1:0]                    ac_room;
  logic                          auto_room;

  // Status
  logic                          w_busy;
  logic                          trk_busy;
  logic                          snp_busy;
  logic [1:0]                    port_idle;
  logic [7:0]                    outstanding;
  logic [15:0]                   errors;
  logic                          errors_clear;

  assign scan_out = 4'd0;

  // --------------------------------------------------------------------------
  // Reset retiming and root clock
  // --------------------------------------------------------------------------

  // While the retimed reset is asserted every clock gate is held open, so
  // the synchronous resets behind them take effect.
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  assign force_open = !rst_q;

  // Acceptance needs a valid decoded AW, so the root enable leaves it out
  assign aw_enable   = aw_valid | d_valid | (alloc_valid != '0) | (free_valid_q != '0);
  assign w_enable    = w_valid | w_busy | accept_data;
  assign trk_enable  = trk_busy | accept | (done_valid_q != '0) | errors_clear;
  assign snp_enable  = snp_busy | accept_legal;
  assign root_enable = aw_enable | w_valid | w_busy | trk_busy | (done_valid_q != '0) | errors_clear | snp_busy;

  iocb_clock_gate u_root_gate (
    .clk        (clk),
    .enable     (root_enable),
    .test_mode  (test_mode),
    .force_open (force_open),
    .gated_clk  (root_clk)
  );

  iocb_clock_gate u_aw_gate (
    .clk        (root_clk),
    .enable     (aw_enable),
    .test_mode  (test_mode),
    .force_open (force_open),
    .gated_clk  (aw_clk)
  );

  iocb_clock_gate u_w_gate (
    .clk        (root_clk),
    .enable     (w_enable),
    .test_mode  (test_mode),
    .force_open (force_open),
    .gated_clk  (w_clk)
  );

  iocb_clock_gate u_trk_gate (
    .clk        (root_clk),
    .enable     (trk_enable),
    .test_mode  (test_mode),
    .force_open (force_open),
    .gated_clk  (trk_clk)
  );

  iocb_clock_gate u_snp_gate (
    .clk        (root_clk),
    .enable     (snp_enable),
    .test_mode  (test_mode),
    .force_open (force_open),
    .gated_clk  (snp_clk)
  );

  // --------------------------------------------------------------------------
  // Always-on input registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      snoop_en_q   <= 2'b00;
      free_valid_q <= '0;
      done_valid_q <= '0;
    end else begin
      snoop_en_q   <= cfg_snoop_en;
      free_valid_q <= free_valid;
      done_valid_q <= done_valid;
    end
  end

  iocb_clock_gate u_free_gate (
    .clk        (clk),
    .enable     (free_valid != '0),
    .test_mode  (test_mode),
    .force_open (force_open),
    .gated_clk  (free_clk)
  );

  always_ff @(posedge free_clk) begin
    free_entry_q <= free_entry;
  end

  iocb_clock_gate u_done_gate (
    .clk        (clk),
    .enable     (done_valid != '0),
    .test_mode  (test_mode),
    .force_open (force_open),
    .gated_clk  (done_clk)
  );

  always_ff @(posedge done_clk) begin
    done_wnum_q <= done_wnum;
    done_resp_q <= done_resp;
  end

  // --------------------------------------------------------------------------
  // AW and W buffers
  // --------------------------------------------------------------------------

  assign aw_in = {s_awid, s_awaddr, s_awlen, s_awsize, s_awburst, s_awcache, s_awprot,
                  s_awqos, s_awregion, s_awsnoop, s_awdomain, s_awbar};

  assign {aw_id, aw_addr, aw_len, aw_size, aw_burst, aw_cache, aw_prot,
          aw_qos, aw_region, aw_snoop, aw_domain, aw_bar} = aw_head;

  ingress_input_fifo #(
    .WIDTH (AW_BITS)
  ) u_aw_buffer (
    .clk        (clk),
    .rst_n      (rst_q),
    .test_mode  (test_mode),
    .force_open (force_open),
    .in_valid   (s_awvalid),
    .in_ready   (s_awready),
    .in_data    (aw_in),
    .out_valid  (aw_valid),
    .out_data   (aw_head),
    .out_pop    (aw_pop)
  );

  ingress_input_fifo #(
    .WIDTH (W_BITS)
  ) u_w_buffer (
    .clk        (clk),
    .rst_n      (rst_q),
    .test_mode  (test_mode),
    .force_open (force_open),
    .in_valid   (s_wvalid),
    .in_ready   (s_wready),
    .in_data    ({s_wdata, s_wstrb, s_wlast}),
    .out_valid  (w_valid),
    .out_data   (w_head),
    .out_pop    (w_pop)
  );

  // --------------------------------------------------------------------------
  // Acceptance and allocation
  // --------------------------------------------------------------------------

  ingress_aw_accept u_accept (
    .clk          (aw_clk),
    .rst_n        (rst_q),
    .test_mode    (test_mode),
    .force_open   (force_open),
    .aw_valid     (aw_valid),
    .aw_pop       (aw_pop),
    .aw_id        (aw_id),
    .aw_addr      (aw_addr),
    .aw_len       (aw_len),
    .aw_size      (aw_size),
    .aw_burst     (aw_burst),
    .aw_cache     (aw_cache),
    .aw_prot      (aw_prot),
    .aw_qos       (aw_qos),
    .aw_region    (aw_region),
    .aw_snoop     (aw_snoop),
    .aw_domain    (aw_domain),
    .aw_bar       (aw_bar),
    .line_free    (line_free),
    .line_pick    (line_pick),
    .tracker_room (tracker_room),
    .tracker_tail (tracker_tail),
    .job_room     (job_room),
    .ac_room      (ac_room),
    .auto_room    (auto_room),
    .snoop_en     (snoop_en_q),
    .accept       (accept),
    .accept_legal (accept_legal),
    .accept_data  (accept_data),
    .d_valid      (d_valid),
    .d_legal      (d_legal),
    .d_barrier    (d_barrier),
    .d_full       (d_full),
    .d_id         (d_id),
    .d_bank       (d_bank),
    .d_laddr      (d_laddr),
    .d_entry      (d_entry),
    .d_offset     (d_offset),
    .d_size       (d_size),
    .d_wrap_mask  (d_wrap_mask),
    .d_prot       (d_prot),
    .alloc_valid  (alloc_valid),
    .alloc_entry  (alloc_entry),
    .alloc_laddr  (alloc_laddr),
    .alloc_wnum   (alloc_wnum),
    .alloc_full   (alloc_full),
    .alloc_beats  (alloc_beats),
    .alloc_cache  (alloc_cache),
    .alloc_prot   (alloc_prot),
    .alloc_qos    (alloc_qos),
    .alloc_region (alloc_region)
  );

  ingress_line_alloc u_line_alloc (
    .clk        (aw_clk),
    .rst_n      (rst_q),
    .take       (accept_legal),
    .take_bank  (d_bank),
    .free_valid (free_valid_q),
    .free_entry (free_entry_q),
    .line_free  (line_free),
    .line_pick  (line_pick)
  );

  // --------------------------------------------------------------------------
  // Write tracker
  // --------------------------------------------------------------------------

  ingress_write_tracker u_tracker (
    .clk          (trk_clk),
    .rst_n        (rst_q),
    .accept       (accept),
    .accept_done  (d_barrier),
    .accept_error (!d_legal & !d_barrier),
    .accept_id    (d_id),
    .room         (tracker_room),
    .tail         (tracker_tail),
    .done_valid   (done_valid_q),
    .done_wnum    (done_wnum_q),
    .done_resp    (done_resp_q),
    .drop_done    (drop_done),
    .drop_wnum    (drop_wnum),
    .s_bvalid     (s_bvalid),
    .s_bready     (s_bready),
    .s_bid        (s_bid),
    .s_bresp      (s_bresp),
    .errors_clear (errors_clear),
    .outstanding  (outstanding),
    .errors       (errors),
    .busy         (trk_busy)
  );

  // --------------------------------------------------------------------------
  // W path
  // --------------------------------------------------------------------------

  ingress_write_path u_write_path (
    .clk_free      (clk),
    .clk           (w_clk),
    .rst_n         (rst_q),
    .test_mode     (test_mode),
    .force_open    (force_open),
    .job_push      (accept_data),
    .job_bank      (d_bank),
    .job_entry     (d_entry),
    .job_drop      (!d_legal),
    .job_offset    (d_offset),
    .job_size      (d_size),
    .job_wrap_mask (d_wrap_mask),
    .job_wnum      (tracker_tail),
    .job_room      (job_room),
    .drop_done     (drop_done),
    .drop_wnum     (drop_wnum),
    .beat_valid    (w_valid),
    .beat_pop      (w_pop),
    .beat_data     (w_head[W_BITS-1 -: DATA_W]),
    .beat_strb     (w_head[STRB_W:1]),
    .beat_last     (w_head[0]),
    .wd_credit     (wd_credit),
    .wd_valid      (wd_valid),
    .wd_entry      (wd_entry),
    .wd_row        (wd_row),
    .wd_data       (wd_data),
    .wd_strb       (wd_strb),
    .busy          (w_busy)
  );

  // --------------------------------------------------------------------------
  // Snoop unit
  // --------------------------------------------------------------------------

  ingress_snoop u_snoop (
    .clk          (snp_clk),
    .rst_n        (rst_q),
    .test_mode    (test_mode),
    .force_open   (force_open),
    .accept       (accept_legal),
    .accept_tag   ({d_bank, d_entry}),
    .accept_line  ({d_laddr, d_bank}),
    .accept_full  (d_full),
    .accept_prot  (d_prot),
    .snoop_en     (snoop_en_q),
    .ac_room      (ac_room),
    .auto_room    (auto_room),
    .snp0_acvalid (snp0_acvalid),
    .snp0_acready (snp0_acready),
    .snp0_acaddr  (snp0_acaddr),
    .snp0_acsnoop (snp0_acsnoop),
    .snp0_acprot  (snp0_acprot),
    .snp0_crvalid (snp0_crvalid),
    .snp0_crready (snp0_crready),
    .snp0_crresp  (snp0_crresp),
    .snp1_acvalid (snp1_acvalid),
    .snp1_acready (snp1_acready),
    .snp1_acaddr  (snp1_acaddr),
    .snp1_acsnoop (snp1_acsnoop),
    .snp1_acprot  (snp1_acprot),
    .snp1_crvalid (snp1_crvalid),
    .snp1_crready (snp1_crready),
    .snp1_crresp  (snp1_crresp),
    .sdt0_valid   (sdt0_valid),
    .sdt0_tag     (sdt0_tag),
    .sdt1_valid   (sdt1_valid),
    .sdt1_tag     (sdt1_tag),
    .snp_valid    (snp_valid),
    .snp_entry    (snp_entry),
    .snp_dirty    (snp_dirty),
    .snp_error    (snp_error),
    .port_idle    (port_idle),
    .busy         (snp_busy)
  );

  // --------------------------------------------------------------------------
  // Registers and status
  // --------------------------------------------------------------------------

  ingress_cfg u_cfg (
    .clk          (clk),
    .rst_n        (rst_q),
    .test_mode    (test_mode),
    .force_open   (force_open),
    .cfg_req      (cfg_req),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .cfg_err      (cfg_err),
    .outstanding  (outstanding),
    .errors       (errors),
    .errors_clear (errors_clear)
  );

  // Status flags stay on the free clock because the last change before
  // idle happens as the gates close.
  always_ff @(posedge clk) begin
    cfg_idle      <= !aw_valid & !d_valid & (alloc_valid == '0) & !w_valid & !w_busy & !trk_busy & !snp_busy;
    cfg_port_idle <= port_idle;
  end

endmodule
