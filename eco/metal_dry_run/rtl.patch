--- a/rtl/top/iocb_registers.sv
+++ b/rtl/top/iocb_registers.sv
@@ -39,7 +39,7 @@
 
   localparam logic [15:0] PART_NUMBER    = 16'h10CB;
   localparam logic [7:0]  MAJOR_REVISION = 8'h01;
-  localparam logic [3:0]  METAL_REVISION = 4'h0;
+  localparam logic [3:0]  METAL_REVISION = 4'h1;
   localparam logic [31:0] CONFIG_VALUE   = {8'd0, 8'(TRK_PER_BANK), 8'(NUM_BANKS), 8'(LINES_PER_BANK)};
 
   localparam logic [9:0] WORD_ID       = 10'h000;
@@ -65,6 +65,7 @@
   logic [31:0] local_rdata;
   logic        local_err;
   logic [3:0]  metal_revision;
+  logic        drained;
 
   assign force_open = ~rst_n;
 
@@ -169,6 +170,11 @@
     end
   end
 
+  // Drain done, sampled in every core cycle
+  always_ff @(posedge clk) begin
+    drained <= drain & bridge_idle;
+  end
+
   always_comb begin
     local_rdata = 32'd0;
     local_err   = 1'b0;
@@ -176,7 +182,7 @@
       WORD_ID:       local_rdata = {PART_NUMBER, MAJOR_REVISION, 4'd0, metal_revision};
       WORD_CTRL:     local_rdata = {31'd0, drain};
       WORD_SNOOP_EN: local_rdata = {30'd0, snoop_en};
-      WORD_STATUS:   local_rdata = {29'd0, status};
+      WORD_STATUS:   local_rdata = {28'd0, drained, status};
       WORD_CONFIG:   local_rdata = CONFIG_VALUE;
       default:       local_err   = 1'b1;
     endcase
