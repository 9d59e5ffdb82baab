--- a/tb/iocb_tb.sv
+++ b/tb/iocb_tb.sv
@@ -523,7 +523,7 @@
     if (quiet_before > 16 && u_scoreboard.last_activity_edge < u_scoreboard.window_start_edge
         && u_scoreboard.window_max_outstanding == 0 && status[2:0] != 3'b111)
       bench_error($sformatf("STATUS reads %h while the bridge had no traffic at all", status));
-    if (status[31:3] != 0)
+    if (status[31:4] != 0)
       bench_error($sformatf("STATUS reads %h, reserved bits set", status));
   endtask
 
@@ -2016,7 +2016,11 @@
     reg_expect(REG_SNOOP_EN, 32'h1);
     reg_write(REG_SNOOP_EN, 32'h2, 4'h1);
     reg_expect(REG_SNOOP_EN, 32'h2);
+    reg_expect(REG_STATUS, 32'hF);
+    reg_write(REG_CTRL, 32'h0);
     reg_expect(REG_STATUS, 32'h7);
+    reg_write(REG_CTRL, 32'h1);
+    reg_expect(REG_STATUS, 32'hF);
     reg_expect(REG_OUTSTANDING, 32'h0);
     reg_unmapped(12'h020);
     reg_expect(REG_ID, ID_VALUE);
@@ -2391,7 +2395,7 @@
     poll_id();
     reg_expect(REG_OUTSTANDING, 32'h0);
     reg_expect(REG_ERRORS, 32'h0);
-    reg_expect(REG_STATUS, 32'h7);
+    reg_expect(REG_STATUS, 32'hF);
     core_setup();
     reg_expect(REG_CTRL, 32'h0);
     reset_traffic(base + 40'h1000, 30);
--- a/tb/iocb_tb_pkg.sv
+++ b/tb/iocb_tb_pkg.sv
@@ -36,7 +36,7 @@
   // ID fields. The metal revision is set by metal and vias alone.
   localparam logic [15:0] PART_NUMBER    = 16'h10CB;
   localparam logic [7:0]  MAJOR_REVISION = 8'h01;
-  localparam logic [3:0]  METAL_REVISION = 4'h0;
+  localparam logic [3:0]  METAL_REVISION = 4'h1;
   localparam logic [31:0] ID_VALUE       = {PART_NUMBER, MAJOR_REVISION, 4'h0, METAL_REVISION};
 
   // Strobe choice of the master, per write
