--- a/rtl/ingress/ingress.sv
+++ b/rtl/ingress/ingress.sv
@@ -206,6 +206,18 @@
   logic [15:0]                   errors;
   logic                          errors_clear;
 
+  // Bandwidth meters
+  logic                          load_legal;
+  logic                          meter_hold;
+  logic [3:0]                    meter_qos;
+  logic                          meter_req;
+  logic                          meter_write;
+  logic [5:2]                    meter_addr;
+  logic [31:0]                   meter_wdata;
+  logic [3:0]                    meter_wstrb;
+  logic                          meter_ack;
+  logic [31:0]                   meter_rdata;
+
   assign scan_out = 4'd0;
 
   // --------------------------------------------------------------------------
@@ -366,7 +378,6 @@
     .aw_burst     (aw_burst),
     .aw_cache     (aw_cache),
     .aw_prot      (aw_prot),
-    .aw_qos       (aw_qos),
     .aw_region    (aw_region),
     .aw_snoop     (aw_snoop),
     .aw_domain    (aw_domain),
@@ -379,6 +390,9 @@
     .ac_room      (ac_room),
     .auto_room    (auto_room),
     .snoop_en     (snoop_en_q),
+    .load_legal   (load_legal),
+    .meter_hold   (meter_hold),
+    .meter_qos    (meter_qos),
     .accept       (accept),
     .accept_legal (accept_legal),
     .accept_data  (accept_data),
@@ -418,6 +432,37 @@
   );
 
   // --------------------------------------------------------------------------
+  // Bandwidth meters
+  // --------------------------------------------------------------------------
+
+  // The meters run from the free clock behind their own gate, so buckets
+  // keep refilling while the root gate is closed.
+  ingress_meter u_meter (
+    .clk         (clk),
+    .rst_n       (rst_q),
+    .test_mode   (test_mode),
+    .force_open  (force_open),
+    .meter_req   (meter_req),
+    .meter_write (meter_write),
+    .meter_addr  (meter_addr),
+    .meter_wdata (meter_wdata),
+    .meter_wstrb (meter_wstrb),
+    .meter_ack   (meter_ack),
+    .meter_rdata (meter_rdata),
+    .aw_valid    (aw_valid),
+    .aw_load     (aw_pop),
+    .aw_group    (aw_id[ID_W-1 -: 2]),
+    .aw_len      (aw_len[3:0]),
+    .aw_size     (aw_size),
+    .aw_legal    (load_legal),
+    .aw_qos      (aw_qos),
+    .d_valid     (d_valid),
+    .d_accept    (accept),
+    .d_hold      (meter_hold),
+    .d_qos       (meter_qos)
+  );
+
+  // --------------------------------------------------------------------------
   // Write tracker
   // --------------------------------------------------------------------------
 
@@ -537,12 +582,21 @@
     .cfg_req      (cfg_req),
     .cfg_write    (cfg_write),
     .cfg_addr     (cfg_addr),
+    .cfg_wdata    (cfg_wdata),
+    .cfg_wstrb    (cfg_wstrb),
     .cfg_ack      (cfg_ack),
     .cfg_rdata    (cfg_rdata),
     .cfg_err      (cfg_err),
     .outstanding  (outstanding),
     .errors       (errors),
-    .errors_clear (errors_clear)
+    .errors_clear (errors_clear),
+    .meter_req    (meter_req),
+    .meter_write  (meter_write),
+    .meter_addr   (meter_addr),
+    .meter_wdata  (meter_wdata),
+    .meter_wstrb  (meter_wstrb),
+    .meter_ack    (meter_ack),
+    .meter_rdata  (meter_rdata)
   );
 
   // Status flags stay on the free clock because the last change before
--- a/rtl/ingress/ingress_aw_accept.sv
+++ b/rtl/ingress/ingress_aw_accept.sv
@@ -21,7 +21,6 @@
   input  logic [1:0]                    aw_burst,
   input  logic [3:0]                    aw_cache,
   input  logic [2:0]                    aw_prot,
-  input  logic [3:0]                    aw_qos,
   input  logic [3:0]                    aw_region,
   input  logic [2:0]                    aw_snoop,
   input  logic [1:0]                    aw_domain,
@@ -37,6 +36,11 @@
   input  logic                          auto_room,
   input  logic [1:0]                    snoop_en,
 
+  // Bandwidth meter
+  output logic                          load_legal,
+  input  logic                          meter_hold,
+  input  logic [3:0]                    meter_qos,
+
   // Accepted write
   output logic                          accept,
   output logic                          accept_legal,
@@ -79,7 +83,6 @@
   logic       d_clk;
   logic [4:0] d_beats;
   logic [3:0] d_cache;
-  logic [3:0] d_qos;
   logic [3:0] d_region;
 
   logic       legal_ready;
@@ -116,6 +119,8 @@
   assign d_load = aw_valid & (!d_valid | accept);
   assign aw_pop = d_load;
 
+  assign load_legal = dec_legal;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       d_valid <= 1'b0;
@@ -147,7 +152,6 @@
     d_wrap_mask <= dec_wrap_mask;
     d_cache     <= aw_cache;
     d_prot      <= aw_prot;
-    d_qos       <= aw_qos;
     d_region    <= aw_region;
   end
 
@@ -168,7 +172,7 @@
 
   always_comb begin
     if (d_legal) begin
-      accept = d_valid & legal_ready;
+      accept = d_valid & legal_ready & !meter_hold;
     end else if (d_barrier) begin
       accept = d_valid & barrier_ready;
     end else begin
@@ -211,7 +215,7 @@
     alloc_beats  <= d_beats;
     alloc_cache  <= d_cache;
     alloc_prot   <= d_prot;
-    alloc_qos    <= d_qos;
+    alloc_qos    <= meter_qos;
     alloc_region <= d_region;
   end
 
--- a/rtl/ingress/ingress_cfg.sv
+++ b/rtl/ingress/ingress_cfg.sv
@@ -13,6 +13,8 @@
   input  logic        cfg_req,
   input  logic        cfg_write,
   input  logic [7:0]  cfg_addr,
+  input  logic [31:0] cfg_wdata,
+  input  logic [3:0]  cfg_wstrb,
   output logic        cfg_ack,
   output logic [31:0] cfg_rdata,
   output logic        cfg_err,
@@ -20,7 +22,16 @@
   // Register sources
   input  logic [7:0]  outstanding,
   input  logic [15:0] errors,
-  output logic        errors_clear
+  output logic        errors_clear,
+
+  // Bandwidth meters
+  output logic        meter_req,
+  output logic        meter_write,
+  output logic [5:2]  meter_addr,
+  output logic [31:0] meter_wdata,
+  output logic [3:0]  meter_wstrb,
+  input  logic        meter_ack,
+  input  logic [31:0] meter_rdata
 );
 
   // Register map
@@ -30,6 +41,10 @@
   logic        req_q;
   logic        write_q;
   logic [7:0]  addr_q;
+  logic [31:0] wdata_q;
+  logic [3:0]  wstrb_q;
+  logic        meter_window;
+  logic        reply_enable;
   logic        capture_clk;
   logic        reply_clk;
   logic [31:0] read_value;
@@ -58,22 +73,33 @@
   always_ff @(posedge capture_clk) begin
     write_q <= cfg_write;
     addr_q  <= cfg_addr;
+    wdata_q <= cfg_wdata;
+    wstrb_q <= cfg_wstrb;
   end
 
   // --------------------------------------------------------------------------
   // Decode
   // --------------------------------------------------------------------------
 
+  // The meters answer 0x40 to 0x7F one cycle later, from their own registers
+  assign meter_window = (addr_q[7:6] == 2'b01);
+
   always_comb begin
     read_value = 32'd0;
     unmapped   = 1'b0;
     case (addr_q)
       ADDR_OUTSTANDING: read_value = {24'd0, outstanding};
       ADDR_ERRORS:      read_value = {16'd0, errors};
-      default:          unmapped   = 1'b1;
+      default:          unmapped   = !meter_window;
     endcase
   end
 
+  assign meter_req   = req_q & meter_window;
+  assign meter_write = write_q;
+  assign meter_addr  = addr_q[5:2];
+  assign meter_wdata = wdata_q;
+  assign meter_wstrb = wstrb_q;
+
   assign errors_clear = req_q & write_q & (addr_q == ADDR_ERRORS);
 
   // --------------------------------------------------------------------------
@@ -84,27 +110,29 @@
     if (!rst_n) begin
       cfg_ack <= 1'b0;
     end else begin
-      cfg_ack <= req_q;
+      cfg_ack <= (req_q & !meter_window) | meter_ack;
     end
   end
 
   iocb_clock_gate u_reply_gate (
     .clk        (clk),
-    .enable     (req_q),
+    .enable     (reply_enable),
     .test_mode  (test_mode),
     .force_open (force_open),
     .gated_clk  (reply_clk)
   );
 
+  assign reply_enable = req_q | meter_ack;
+
   always_ff @(posedge reply_clk) begin
-    cfg_rdata <= read_value;
+    cfg_rdata <= meter_ack ? meter_rdata : read_value;
   end
 
   always_ff @(posedge reply_clk) begin
     if (!rst_n) begin
       cfg_err <= 1'b0;
     end else begin
-      cfg_err <= unmapped;
+      cfg_err <= !meter_ack & unmapped;
     end
   end
 
--- a/rtl/ingress/ingress_meter.sv
+++ b/rtl/ingress/ingress_meter.sv
@@ -0,0 +1,481 @@
+// ============================================================================
+// ingress_meter.sv
+// Two-rate write bandwidth meters of four groups
+// ============================================================================
+
+module ingress_meter (
+  input  logic        clk,
+  input  logic        rst_n,
+  input  logic        test_mode,
+  input  logic        force_open,
+
+  // Register access
+  input  logic        meter_req,
+  input  logic        meter_write,
+  input  logic [5:2]  meter_addr,
+  input  logic [31:0] meter_wdata,
+  input  logic [3:0]  meter_wstrb,
+  output logic        meter_ack,
+  output logic [31:0] meter_rdata,
+
+  // AW at the buffer head
+  input  logic        aw_valid,
+  input  logic        aw_load,
+  input  logic [1:0]  aw_group,
+  input  logic [3:0]  aw_len,
+  input  logic [2:0]  aw_size,
+  input  logic        aw_legal,
+  input  logic [3:0]  aw_qos,
+
+  // Decoded AW stage
+  input  logic        d_valid,
+  input  logic        d_accept,
+  output logic        d_hold,
+  output logic [3:0]  d_qos
+);
+
+  localparam int GROUPS  = 4;
+  localparam int FRAC_W  = 8;
+  localparam int RATE_W  = 13;
+  localparam int BURST_W = 13;
+  localparam int LEVEL_W = BURST_W + FRAC_W;
+  localparam int BYTES_W = 7;
+
+  localparam logic [BURST_W-1:0] BURST_RESET = 13'd4096;
+  localparam logic [BURST_W-1:0] BURST_MIN   = 13'd64;
+
+  localparam logic [1:0] REG_CIR = 2'd0;
+  localparam logic [1:0] REG_CBS = 2'd1;
+  localparam logic [1:0] REG_EIR = 2'd2;
+  localparam logic [1:0] REG_EBS = 2'd3;
+
+  // --------------------------------------------------------------------------
+  // Clock gate
+  // --------------------------------------------------------------------------
+
+  // The gate runs from the partition clock, not from the root gate, so the
+  // buckets keep refilling while the rest of the ingress is stopped.
+  logic meter_clk;
+  logic clock_enable;
+  logic refill_busy;
+
+  assign clock_enable = meter_req | meter_ack | aw_valid | d_valid | refill_busy;
+
+  iocb_clock_gate u_clock_gate (
+    .clk        (clk),
+    .enable     (clock_enable),
+    .test_mode  (test_mode),
+    .force_open (force_open),
+    .gated_clk  (meter_clk)
+  );
+
+  // --------------------------------------------------------------------------
+  // Registers
+  // --------------------------------------------------------------------------
+
+  logic [GROUPS-1:0]              group_enable;
+  logic [GROUPS-1:0][3:0]         yellow_qos;
+  logic [GROUPS-1:0][RATE_W-1:0]  committed_rate;
+  logic [GROUPS-1:0][RATE_W-1:0]  excess_rate;
+  logic [GROUPS-1:0][BURST_W-1:0] committed_burst;
+  logic [GROUPS-1:0][BURST_W-1:0] excess_burst;
+  logic [GROUPS-1:0][LEVEL_W-1:0] committed_level_q;
+  logic [GROUPS-1:0][LEVEL_W-1:0] excess_level_q;
+
+  // Access decode
+  logic [1:0]        access_group;
+  logic [1:0]        access_register;
+  logic              access_write;
+  logic [GROUPS-1:0] write_cir;
+  logic [GROUPS-1:0] write_cbs;
+  logic [GROUPS-1:0] write_eir;
+  logic [GROUPS-1:0] write_ebs;
+
+  assign access_group    = meter_addr[5:4];
+  assign access_register = meter_addr[3:2];
+  assign access_write    = meter_req & meter_write;
+
+  for (genvar g = 0; g < GROUPS; g++) begin : g_decode
+    assign write_cir[g] = access_write & (access_group == g) & (access_register == REG_CIR);
+    assign write_cbs[g] = access_write & (access_group == g) & (access_register == REG_CBS);
+    assign write_eir[g] = access_write & (access_group == g) & (access_register == REG_EIR);
+    assign write_ebs[g] = access_write & (access_group == g) & (access_register == REG_EBS);
+  end
+
+  // Write data
+  // Bytes without a strobe keep the addressed register's value, taken from
+  // the read path. A burst below one line is raised to 64 bytes, because a
+  // smaller bucket could never admit a full-line write and would hold the
+  // AW channel for good.
+  logic [31:0]        read_value;
+  logic [31:0]        write_value;
+  logic [BURST_W-1:0] burst_written;
+
+  for (genvar b = 0; b < 4; b++) begin : g_strobe
+    assign write_value[8*b +: 8] = meter_wstrb[b] ? meter_wdata[8*b +: 8] : read_value[8*b +: 8];
+  end
+
+  assign burst_written = (write_value[12:0] < BURST_MIN) ? BURST_MIN : write_value[12:0];
+
+  // Rates, bursts and control
+  // Each register loads under its own clock gate, opened by a write to it.
+  for (genvar g = 0; g < GROUPS; g++) begin : g_settings
+    logic               cir_clk;
+    logic               cbs_clk;
+    logic               eir_clk;
+    logic               ebs_clk;
+    logic               enable_q;
+    logic [3:0]         yellow_qos_q;
+    logic [RATE_W-1:0]  committed_rate_q;
+    logic [RATE_W-1:0]  excess_rate_q;
+    logic [BURST_W-1:0] committed_burst_q;
+    logic [BURST_W-1:0] excess_burst_q;
+
+    iocb_clock_gate u_cir_gate (
+      .clk        (clk),
+      .enable     (write_cir[g]),
+      .test_mode  (test_mode),
+      .force_open (force_open),
+      .gated_clk  (cir_clk)
+    );
+
+    iocb_clock_gate u_cbs_gate (
+      .clk        (clk),
+      .enable     (write_cbs[g]),
+      .test_mode  (test_mode),
+      .force_open (force_open),
+      .gated_clk  (cbs_clk)
+    );
+
+    iocb_clock_gate u_eir_gate (
+      .clk        (clk),
+      .enable     (write_eir[g]),
+      .test_mode  (test_mode),
+      .force_open (force_open),
+      .gated_clk  (eir_clk)
+    );
+
+    iocb_clock_gate u_ebs_gate (
+      .clk        (clk),
+      .enable     (write_ebs[g]),
+      .test_mode  (test_mode),
+      .force_open (force_open),
+      .gated_clk  (ebs_clk)
+    );
+
+    always_ff @(posedge cir_clk) begin
+      if (!rst_n) begin
+        committed_rate_q <= '0;
+        enable_q         <= 1'b0;
+        yellow_qos_q     <= 4'd0;
+      end else begin
+        committed_rate_q <= write_value[12:0];
+        enable_q         <= write_value[16];
+        yellow_qos_q     <= write_value[23:20];
+      end
+    end
+
+    always_ff @(posedge cbs_clk) begin
+      if (!rst_n) begin
+        committed_burst_q <= BURST_RESET;
+      end else begin
+        committed_burst_q <= burst_written;
+      end
+    end
+
+    always_ff @(posedge eir_clk) begin
+      if (!rst_n) begin
+        excess_rate_q <= '0;
+      end else begin
+        excess_rate_q <= write_value[12:0];
+      end
+    end
+
+    always_ff @(posedge ebs_clk) begin
+      if (!rst_n) begin
+        excess_burst_q <= BURST_RESET;
+      end else begin
+        excess_burst_q <= burst_written;
+      end
+    end
+
+    assign group_enable[g]    = enable_q;
+    assign yellow_qos[g]      = yellow_qos_q;
+    assign committed_rate[g]  = committed_rate_q;
+    assign excess_rate[g]     = excess_rate_q;
+    assign committed_burst[g] = committed_burst_q;
+    assign excess_burst[g]    = excess_burst_q;
+  end
+
+  // Read data and acknowledge
+  // Each burst register shows its bucket's whole bytes in the upper half.
+  always_comb begin
+    case (access_register)
+      REG_CIR: read_value = {8'd0, yellow_qos[access_group], 3'd0, group_enable[access_group], 3'd0, committed_rate[access_group]};
+      REG_CBS: read_value = {3'd0, committed_level_q[access_group][LEVEL_W-1:FRAC_W], 3'd0, committed_burst[access_group]};
+      REG_EIR: read_value = {19'd0, excess_rate[access_group]};
+      REG_EBS: read_value = {3'd0, excess_level_q[access_group][LEVEL_W-1:FRAC_W], 3'd0, excess_burst[access_group]};
+    endcase
+  end
+
+  always_ff @(posedge meter_clk) begin
+    if (!rst_n) begin
+      meter_ack   <= 1'b0;
+      meter_rdata <= '0;
+    end else begin
+      meter_ack   <= meter_req;
+      meter_rdata <= (meter_req & ~meter_write) ? read_value : 32'd0;
+    end
+  end
+
+  // --------------------------------------------------------------------------
+  // Request copy
+  // --------------------------------------------------------------------------
+
+  // Byte count of a legal write, which never exceeds one line
+  logic [4:0]         load_beats;
+  logic [BYTES_W-1:0] load_bytes;
+  logic [1:0]         request_group;
+  logic [BYTES_W-1:0] request_bytes;
+  logic               request_metered;
+  logic [3:0]         request_qos;
+
+  assign load_beats = {1'b0, aw_len} + 5'd1;
+  assign load_bytes = BYTES_W'(load_beats) << aw_size;
+
+  always_ff @(posedge meter_clk) begin
+    if (!rst_n) begin
+      request_group   <= 2'd0;
+      request_bytes   <= '0;
+      request_metered <= 1'b0;
+      request_qos     <= 4'd0;
+    end else if (aw_load) begin
+      request_group   <= aw_group;
+      request_bytes   <= load_bytes;
+      request_metered <= aw_legal;
+      request_qos     <= aw_qos;
+    end
+  end
+
+  // --------------------------------------------------------------------------
+  // Decision
+  // --------------------------------------------------------------------------
+
+  logic [LEVEL_W-1:0] selected_committed_level;
+  logic [LEVEL_W-1:0] selected_excess_level;
+  logic [RATE_W-1:0]  selected_committed_rate;
+  logic [RATE_W-1:0]  selected_excess_rate;
+  logic [LEVEL_W-1:0] selected_committed_cap;
+  logic [LEVEL_W-1:0] selected_excess_cap;
+  logic [3:0]         selected_yellow_qos;
+  logic               regulated;
+  logic               committed_fits_q;
+  logic               excess_fits_q;
+  logic               lowered;
+
+  assign selected_committed_level = committed_level_q[request_group];
+  assign selected_excess_level    = excess_level_q[request_group];
+  assign selected_committed_rate  = committed_rate[request_group];
+  assign selected_excess_rate     = excess_rate[request_group];
+  assign selected_committed_cap   = {committed_burst[request_group], {FRAC_W{1'b0}}};
+  assign selected_excess_cap      = {excess_burst[request_group], {FRAC_W{1'b0}}};
+  assign selected_yellow_qos      = yellow_qos[request_group];
+
+  assign regulated = request_metered & group_enable[request_group];
+  assign d_hold    = d_valid & regulated & ~committed_fits_q & ~excess_fits_q;
+  assign lowered   = regulated & ~committed_fits_q & (selected_yellow_qos < request_qos);
+  assign d_qos     = lowered ? selected_yellow_qos : request_qos;
+
+  // Charges
+  logic [GROUPS-1:0] charge_committed;
+  logic [GROUPS-1:0] charge_excess;
+  logic              committed_charged;
+  logic              excess_charged;
+
+  for (genvar g = 0; g < GROUPS; g++) begin : g_charge
+    assign charge_committed[g] = d_accept & regulated & (request_group == g) & committed_fits_q;
+    assign charge_excess[g]    = d_accept & regulated & (request_group == g) & ~committed_fits_q & excess_fits_q;
+  end
+
+  assign committed_charged = |charge_committed;
+  assign excess_charged    = |charge_excess;
+
+  // Fit flags of the next cycle
+  // The flags are registered to keep the bucket compare off the acceptance
+  // path. They are judged on this cycle's levels less this cycle's charge,
+  // without this cycle's refill, so a write is at worst held or demoted one
+  // cycle longer than needed and a bucket never goes below zero.
+  logic [LEVEL_W-FRAC_W-1:0] head_committed_tokens;
+  logic [LEVEL_W-FRAC_W-1:0] head_excess_tokens;
+  logic [LEVEL_W-FRAC_W-1:0] request_committed_tokens;
+  logic [LEVEL_W-FRAC_W-1:0] request_excess_tokens;
+  logic [BYTES_W:0]          load_after_request;
+  logic                      head_same_group;
+  logic                      committed_fits_next;
+  logic                      excess_fits_next;
+
+  assign head_committed_tokens    = committed_level_q[aw_group][LEVEL_W-1:FRAC_W];
+  assign head_excess_tokens       = excess_level_q[aw_group][LEVEL_W-1:FRAC_W];
+  assign request_committed_tokens = selected_committed_level[LEVEL_W-1:FRAC_W];
+  assign request_excess_tokens    = selected_excess_level[LEVEL_W-1:FRAC_W];
+  assign load_after_request       = {1'b0, load_bytes} + {1'b0, request_bytes};
+  assign head_same_group          = (aw_group == request_group);
+
+  always_comb begin
+    if (!aw_load) begin
+      committed_fits_next = request_committed_tokens >= BURST_W'(request_bytes);
+      excess_fits_next    = request_excess_tokens >= BURST_W'(request_bytes);
+    end else begin
+      if (committed_charged & head_same_group) begin
+        committed_fits_next = head_committed_tokens >= BURST_W'(load_after_request);
+      end else begin
+        committed_fits_next = head_committed_tokens >= BURST_W'(load_bytes);
+      end
+
+      if (excess_charged & head_same_group) begin
+        excess_fits_next = head_excess_tokens >= BURST_W'(load_after_request);
+      end else begin
+        excess_fits_next = head_excess_tokens >= BURST_W'(load_bytes);
+      end
+    end
+  end
+
+  always_ff @(posedge meter_clk) begin
+    if (!rst_n) begin
+      committed_fits_q <= 1'b0;
+      excess_fits_q    <= 1'b0;
+    end else begin
+      committed_fits_q <= committed_fits_next;
+      excess_fits_q    <= excess_fits_next;
+    end
+  end
+
+  // --------------------------------------------------------------------------
+  // Buckets
+  // --------------------------------------------------------------------------
+
+  // Refill turn
+  // The groups take turns at one adder per bucket, each gaining four cycles
+  // of its rate on its turn, which keeps the long-term rate exact.
+  logic [1:0]         refill_turn_q;
+  logic [LEVEL_W-1:0] turn_committed_level;
+  logic [LEVEL_W-1:0] turn_excess_level;
+  logic [LEVEL_W-1:0] turn_committed_cap;
+  logic [LEVEL_W-1:0] turn_excess_cap;
+  logic [LEVEL_W:0]   turn_committed_step;
+  logic [LEVEL_W:0]   turn_excess_step;
+  logic [LEVEL_W:0]   turn_committed_sum;
+  logic [LEVEL_W:0]   turn_excess_sum;
+  logic               turn_committed_full;
+  logic               turn_excess_full;
+  logic [LEVEL_W-1:0] turn_committed_level_next;
+  logic [LEVEL_W-1:0] turn_excess_level_next;
+
+  always_ff @(posedge meter_clk) begin
+    if (!rst_n) begin
+      refill_turn_q <= 2'd0;
+    end else begin
+      refill_turn_q <= refill_turn_q + 2'd1;
+    end
+  end
+
+  assign turn_committed_level = committed_level_q[refill_turn_q];
+  assign turn_excess_level    = excess_level_q[refill_turn_q];
+  assign turn_committed_cap   = {committed_burst[refill_turn_q], {FRAC_W{1'b0}}};
+  assign turn_excess_cap      = {excess_burst[refill_turn_q], {FRAC_W{1'b0}}};
+  assign turn_committed_step  = (LEVEL_W+1)'({committed_rate[refill_turn_q], 2'b00});
+  assign turn_excess_step     = (LEVEL_W+1)'({excess_rate[refill_turn_q], 2'b00});
+
+  assign turn_committed_sum        = {1'b0, turn_committed_level} + turn_committed_step;
+  assign turn_excess_sum           = {1'b0, turn_excess_level} + turn_excess_step;
+  assign turn_committed_full       = turn_committed_sum >= {1'b0, turn_committed_cap};
+  assign turn_excess_full          = turn_excess_sum >= {1'b0, turn_excess_cap};
+  assign turn_committed_level_next = turn_committed_full ? turn_committed_cap : turn_committed_sum[LEVEL_W-1:0];
+  assign turn_excess_level_next    = turn_excess_full ? turn_excess_cap : turn_excess_sum[LEVEL_W-1:0];
+
+  // Charged level of the requesting group
+  // It is formed ahead of the late accept, with the refill included when the
+  // group also has its turn.
+  logic               request_turn;
+  logic [LEVEL_W:0]   request_charge;
+  logic [LEVEL_W:0]   request_committed_step;
+  logic [LEVEL_W:0]   request_excess_step;
+  logic [LEVEL_W:0]   request_committed_sum;
+  logic [LEVEL_W:0]   request_excess_sum;
+  logic               request_committed_full;
+  logic               request_excess_full;
+  logic [LEVEL_W-1:0] request_committed_level_next;
+  logic [LEVEL_W-1:0] request_excess_level_next;
+
+  assign request_turn           = (request_group == refill_turn_q);
+  assign request_charge         = (LEVEL_W+1)'({request_bytes, {FRAC_W{1'b0}}});
+  assign request_committed_step = request_turn ? (LEVEL_W+1)'({selected_committed_rate, 2'b00}) : '0;
+  assign request_excess_step    = request_turn ? (LEVEL_W+1)'({selected_excess_rate, 2'b00}) : '0;
+
+  assign request_committed_sum        = {1'b0, selected_committed_level} + request_committed_step - request_charge;
+  assign request_excess_sum           = {1'b0, selected_excess_level} + request_excess_step - request_charge;
+  assign request_committed_full       = request_committed_sum >= {1'b0, selected_committed_cap};
+  assign request_excess_full          = request_excess_sum >= {1'b0, selected_excess_cap};
+  assign request_committed_level_next = request_committed_full ? selected_committed_cap : request_committed_sum[LEVEL_W-1:0];
+  assign request_excess_level_next    = request_excess_full ? selected_excess_cap : request_excess_sum[LEVEL_W-1:0];
+
+  // Levels and full flags
+  // Each flag is set exactly when its level is loaded with the cap, which
+  // saves an equality compare of every level for the clock demand.
+  logic [GROUPS-1:0] committed_full_q;
+  logic [GROUPS-1:0] excess_full_q;
+  logic [GROUPS-1:0] committed_busy;
+  logic [GROUPS-1:0] excess_busy;
+
+  for (genvar g = 0; g < GROUPS; g++) begin : g_bucket
+    logic turn;
+
+    assign turn = (refill_turn_q == g);
+
+    always_ff @(posedge meter_clk) begin
+      if (!rst_n) begin
+        committed_level_q[g] <= {BURST_RESET, {FRAC_W{1'b0}}};
+        committed_full_q[g]  <= 1'b1;
+      end else if (write_cbs[g]) begin
+        committed_level_q[g] <= {burst_written, {FRAC_W{1'b0}}};
+        committed_full_q[g]  <= 1'b1;
+      end else if (!group_enable[g]) begin
+        committed_level_q[g] <= {committed_burst[g], {FRAC_W{1'b0}}};
+        committed_full_q[g]  <= 1'b1;
+      end else if (charge_committed[g]) begin
+        committed_level_q[g] <= request_committed_level_next;
+        committed_full_q[g]  <= request_committed_full;
+      end else if (turn) begin
+        committed_level_q[g] <= turn_committed_level_next;
+        committed_full_q[g]  <= turn_committed_full;
+      end
+    end
+
+    always_ff @(posedge meter_clk) begin
+      if (!rst_n) begin
+        excess_level_q[g] <= {BURST_RESET, {FRAC_W{1'b0}}};
+        excess_full_q[g]  <= 1'b1;
+      end else if (write_ebs[g]) begin
+        excess_level_q[g] <= {burst_written, {FRAC_W{1'b0}}};
+        excess_full_q[g]  <= 1'b1;
+      end else if (!group_enable[g]) begin
+        excess_level_q[g] <= {excess_burst[g], {FRAC_W{1'b0}}};
+        excess_full_q[g]  <= 1'b1;
+      end else if (charge_excess[g]) begin
+        excess_level_q[g] <= request_excess_level_next;
+        excess_full_q[g]  <= request_excess_full;
+      end else if (turn) begin
+        excess_level_q[g] <= turn_excess_level_next;
+        excess_full_q[g]  <= turn_excess_full;
+      end
+    end
+
+    // Clock demand
+    // A bucket with a zero rate never fills, so it does not keep the clock.
+    assign committed_busy[g] = group_enable[g] & ~committed_full_q[g] & (committed_rate[g] != '0);
+    assign excess_busy[g]    = group_enable[g] & ~excess_full_q[g] & (excess_rate[g] != '0);
+  end
+
+  assign refill_busy = |committed_busy | |excess_busy;
+
+endmodule
--- a/rtl/top/iocb_registers.sv
+++ b/rtl/top/iocb_registers.sv
@@ -38,7 +38,7 @@
 );
 
   localparam logic [15:0] PART_NUMBER    = 16'h10CB;
-  localparam logic [7:0]  MAJOR_REVISION = 8'h01;
+  localparam logic [7:0]  MAJOR_REVISION = 8'h02;
   localparam logic [3:0]  METAL_REVISION = 4'h0;
   localparam logic [31:0] CONFIG_VALUE   = {8'd0, 8'(TRK_PER_BANK), 8'(NUM_BANKS), 8'(LINES_PER_BANK)};
 
