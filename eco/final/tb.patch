--- a/tb/iocb_tb.sv
+++ b/tb/iocb_tb.sv
@@ -2675,6 +2675,275 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // Bandwidth regulator of the final revision
+  // ---------------------------------------------------------------------------
+  function automatic logic [11:0] meter_address(int group, int register);
+    return REG_METERS + 12'(16 * group + 4 * register);
+  endfunction
+
+  task automatic meter_write(input int group, input int register, input logic [31:0] value,
+                             input logic [3:0] strobe = 4'hF);
+    reg_write(meter_address(group, register), value, strobe);
+  endtask
+
+  // ENABLE last, so the group starts with full buckets of the new sizes
+  task automatic meter_set(input int group, input int committed_rate, input int committed_burst,
+                           input int excess_rate, input int excess_burst, input logic [3:0] yellow_qos);
+    u_scoreboard.meter_setting(group, committed_rate, committed_burst < 64 ? 64 : committed_burst, excess_rate,
+                               excess_burst < 64 ? 64 : excess_burst);
+    meter_write(group, METER_CBS, 32'(committed_burst));
+    meter_write(group, METER_EBS, 32'(excess_burst));
+    meter_write(group, METER_EIR, 32'(excess_rate));
+    meter_write(group, METER_CIR, {8'd0, yellow_qos, 3'd0, 1'b1, 3'd0, 13'(committed_rate)});
+    u_scoreboard.meter_yellow_qos[group] = yellow_qos;
+    u_scoreboard.meter_on[group] = 1'b1;
+  endtask
+
+  task automatic meter_off(input int group);
+    meter_write(group, METER_CIR, 32'd0);
+    u_scoreboard.meter_on[group] = 1'b0;
+  endtask
+
+  // Whole bytes in a bucket, committed (0) or excess (1)
+  task automatic meter_level(input int group, input int bucket, output int level);
+    logic [31:0] data;
+    reg_read(meter_address(group, bucket == 0 ? METER_CBS : METER_EBS), data);
+    level = int'(data[28:16]);
+  endtask
+
+  task automatic push_group_line(input int group, input logic [39:0] addr, input logic [3:0] qos);
+    aw_t aw;
+    aw = with_attributes(make_aw({2'(group), 6'(random32())}, addr, 8'd3, 3'd4, BURST_INCR, 3'b000));
+    aw.qos = qos;
+    u_master.push(aw, STROBE_FULL, W_WITH_AW);
+  endtask
+
+  task automatic expect_bytes(input string step, input int group, input int green, input int yellow);
+    if (u_scoreboard.green_bytes[group] != green || u_scoreboard.yellow_bytes[group] != yellow)
+      bench_error($sformatf("regulator, %s: group %0d sent %0d green and %0d yellow bytes, expected %0d and %0d", step,
+                            group, u_scoreboard.green_bytes[group], u_scoreboard.yellow_bytes[group], green, yellow));
+  endtask
+
+  task automatic test_regulator();
+    logic [39:0] base;
+    int          lines_before;
+    int          level;
+    int          window;
+    int          green_start;
+    int          yellow_start;
+    int          green;
+    int          yellow;
+    watchdog_cycles = 30000;
+    base = 40'h0C_0000_0000;
+    u_cluster0.round_trip = 24;
+    u_cluster1.round_trip = 28;
+    start_bridge();
+
+    // Reset values, strobes and the smallest burst
+    for (int group = 0; group < 4; group++) begin
+      reg_expect(meter_address(group, METER_CIR), 32'h0000_0000);
+      reg_expect(meter_address(group, METER_CBS), 32'h1000_1000);
+      reg_expect(meter_address(group, METER_EIR), 32'h0000_0000);
+      reg_expect(meter_address(group, METER_EBS), 32'h1000_1000);
+    end
+    meter_write(1, METER_CIR, 32'hFFFF_FF34, 4'h1);
+    reg_expect(meter_address(1, METER_CIR), 32'h0000_0034);
+    meter_write(1, METER_CIR, 32'hFFFF_FFFF, 4'hE);
+    reg_expect(meter_address(1, METER_CIR), 32'h00F1_1F34);
+    meter_write(1, METER_CIR, 32'h0000_0000);
+    meter_write(2, METER_CBS, 32'd10);
+    reg_expect(meter_address(2, METER_CBS), 32'h0040_0040);
+    meter_write(2, METER_EBS, 32'hFFFF_FFFF);
+    reg_expect(meter_address(2, METER_EBS), 32'h1FFF_1FFF);
+    meter_write(2, METER_EIR, 32'hFFFF_FFFF);
+    reg_expect(meter_address(2, METER_EIR), 32'h0000_1FFF);
+    meter_write(2, METER_CBS, 32'd4096);
+    meter_write(2, METER_EBS, 32'd4096);
+    meter_write(2, METER_EIR, 32'd0);
+    reg_unmapped(12'h13C);
+    reg_unmapped(12'h180);
+
+    // Group 1 with zero rates: four green lines, four yellow, then red.
+    // Lines of groups 0 and 2 are not metered and keep their QoS.
+    meter_set(1, 0, 256, 0, 256, 4'h2);
+    for (int index = 0; index < 8; index++) begin
+      push_group_line(1, base + 40'(index) * 64, index == 7 ? 4'h1 : 4'hF);
+      push_group_line(index % 2 == 0 ? 0 : 2, base + 40'h1000 + 40'(index) * 64, 4'hE);
+    end
+    wait_quiet(3000);
+    expect_bytes("zero rates", 1, 256, 192);
+    meter_level(1, 0, level);
+    if (level != 0)
+      bench_error($sformatf("regulator: committed level %0d after four green lines from 256 bytes", level));
+    meter_level(1, 1, level);
+    if (level != 0)
+      bench_error($sformatf("regulator: excess level %0d after four yellow lines from 256 bytes", level));
+
+    // A red write waits at AW acceptance, and so does every AW behind it
+    lines_before = u_scoreboard.downstream_lines;
+    push_group_line(1, base + 40'h200, 4'hF);
+    push_group_line(0, base + 40'h1200, 4'hF);
+    push_group_line(1, base + 40'h240, 4'hF);
+    wait_cycles(400);
+    if (u_scoreboard.downstream_lines != lines_before)
+      bench_error($sformatf("regulator: %0d lines left while a red write waited", u_scoreboard.downstream_lines - lines_before));
+    if (u_scoreboard.outstanding == 0)
+      bench_error("regulator: the red write was answered");
+
+    // Writing the committed burst fills the bucket, and the held lines leave green
+    u_scoreboard.meter_setting(1, 0, 128, 0, 256);
+    meter_write(1, METER_CBS, 32'd128);
+    wait_quiet(2000);
+    expect_bytes("refilled burst", 1, 384, 192);
+    meter_off(1);
+
+    // Committed and excess rates of group 3, with a write always waiting
+    meter_set(3, 32'h0100, 64, 32'h0080, 64, 4'h4);
+    window = 3000;
+    for (int index = 0; index < 110; index++)
+      push_group_line(3, base + 40'h4000 + 40'(index) * 64, 4'hF);
+    wait_cycles(300);
+    green_start = u_scoreboard.green_bytes[3];
+    yellow_start = u_scoreboard.yellow_bytes[3];
+    wait_cycles(window);
+    green = u_scoreboard.green_bytes[3] - green_start;
+    yellow = u_scoreboard.yellow_bytes[3] - yellow_start;
+    $display("FIGURE regulator_green_bytes_per_cycle %0.3f", real'(green) / real'(window));
+    $display("FIGURE regulator_yellow_bytes_per_cycle %0.3f", real'(yellow) / real'(window));
+    if (u_master.pending() == 0)
+      bench_error("regulator: the master ran out of writes inside the rate window");
+    if (green < window - 72 - 128 || green > window + 72 + 128)
+      bench_error($sformatf("regulator: %0d green bytes in %0d cycles at 1 byte per cycle", green, window));
+    if (yellow < window / 2 - 68 - 128 || yellow > window / 2 + 68 + 128)
+      bench_error($sformatf("regulator: %0d yellow bytes in %0d cycles at 0.5 byte per cycle", yellow, window));
+    meter_off(3);
+    wait_quiet(3000);
+
+    // Buckets emptied before a long idle gap are full after it
+    meter_set(0, 32'h0040, 512, 0, 64, 4'h1);
+    green_start = u_scoreboard.green_bytes[0];
+    yellow_start = u_scoreboard.yellow_bytes[0];
+    for (int index = 0; index < 9; index++)
+      push_group_line(0, base + 40'h8000 + 40'(index) * 64, 4'hF);
+    wait_quiet(2000);
+    if (u_scoreboard.yellow_bytes[0] - yellow_start != 64)
+      bench_error($sformatf("regulator: %0d yellow bytes from an excess burst of 64",
+                            u_scoreboard.yellow_bytes[0] - yellow_start));
+    meter_level(0, 0, level);
+    if (level >= 256)
+      bench_error($sformatf("regulator: committed level %0d right after the bucket was spent", level));
+    wait_cycles(2600);
+    meter_level(0, 0, level);
+    if (level != 512)
+      bench_error($sformatf("regulator: committed level %0d after a long idle gap, expected 512", level));
+    meter_level(0, 1, level);
+    if (level != 0)
+      bench_error($sformatf("regulator: excess level %0d with a zero excess rate, expected 0", level));
+    green_start = u_scoreboard.green_bytes[0];
+    yellow_start = u_scoreboard.yellow_bytes[0];
+    for (int index = 0; index < 8; index++)
+      push_group_line(0, base + 40'h9000 + 40'(index) * 64, 4'hF);
+    wait_quiet(2000);
+    if (u_scoreboard.green_bytes[0] - green_start != 512 || u_scoreboard.yellow_bytes[0] != yellow_start)
+      bench_error($sformatf("regulator: after the idle gap %0d green and %0d yellow bytes, expected 512 and 0",
+                            u_scoreboard.green_bytes[0] - green_start, u_scoreboard.yellow_bytes[0] - yellow_start));
+    meter_off(0);
+    wait_quiet(2000);
+    group_rates(base + 40'h10000);
+    excess_refill(base + 40'h20000);
+    $display("FIGURE regulator_over_rate_bytes %0.1f", u_scoreboard.over_rate_bytes);
+    finish_test();
+  endtask
+
+  // Committed and excess rates of each group in turn, from drained buckets
+  // and with a write always waiting. The rates differ between groups and
+  // between the two buckets of a group. Both bursts are kept above one line,
+  // so refills are never cut by the cap.
+  task automatic group_rates(input logic [39:0] base);
+    int committed_rates[4];
+    int excess_rates[4];
+    int window;
+    int lines;
+    int green_start;
+    int yellow_start;
+    int green;
+    int yellow;
+    committed_rates = '{32'h0400, 32'h0300, 32'h0200, 32'h0180};
+    excess_rates = '{32'h0100, 32'h0180, 32'h0200, 32'h0280};
+    window = 1200;
+    $display("FIGURE regulator_rate_window_cycles %0d", window);
+    for (int group = 0; group < 4; group++) begin
+      meter_set(group, committed_rates[group], 256, excess_rates[group], 256, 4'h3);
+      lines = (committed_rates[group] + excess_rates[group]) * (window + 200) * 11 / 10 / 256 / 64 + 8;
+      for (int index = 0; index < lines; index++)
+        push_group_line(group, base + 40'(group) * 40'h4000 + 40'(index) * 64, 4'hF);
+      wait_cycles(200);
+      green_start = u_scoreboard.green_bytes[group];
+      yellow_start = u_scoreboard.yellow_bytes[group];
+      wait_cycles(window);
+      green = u_scoreboard.green_bytes[group] - green_start;
+      yellow = u_scoreboard.yellow_bytes[group] - yellow_start;
+      $display("FIGURE regulator_group%0d_green_bytes %0d", group, green);
+      $display("FIGURE regulator_group%0d_committed_rate %0.4f", group, real'(committed_rates[group]) / 256.0);
+      $display("FIGURE regulator_group%0d_green_bytes_per_cycle %0.4f", group, real'(green) / real'(window));
+      $display("FIGURE regulator_group%0d_excess_rate %0.4f", group, real'(excess_rates[group]) / 256.0);
+      $display("FIGURE regulator_group%0d_yellow_bytes_per_cycle %0.4f", group, real'(yellow) / real'(window));
+      if (u_master.pending() == 0)
+        bench_error($sformatf("regulator: group %0d ran out of writes inside the rate window", group));
+      check_rate("green", group, green, committed_rates[group], window);
+      check_rate("yellow", group, yellow, excess_rates[group], window);
+
+      // The last lines leave metered, since a yellow line still in the bridge
+      // keeps its lowered QoS after the group is disabled
+      wait_quiet(3000);
+      meter_off(group);
+    end
+  endtask
+
+  // Bytes of one color against a rate in U5.8 bytes per cycle, from drained
+  // buckets: within one line and eight cycles of the rate
+  task automatic check_rate(input string color, input int group, input int bytes, input int rate, input int window);
+    int expected;
+    int margin;
+    expected = rate * window / 256;
+    margin = 64 + 8 * rate / 256;
+    if (bytes < expected - margin || bytes > expected + margin)
+      bench_error($sformatf("regulator: group %0d sent %0d %s bytes in %0d cycles, expected %0d within %0d",
+                            group, bytes, color, window, expected, margin));
+  endtask
+
+  // An excess bucket emptied by yellow writes refills over an idle gap with
+  // nothing else to keep the meter clock running. Its committed rate is 0.
+  task automatic excess_refill(input logic [39:0] base);
+    int level;
+    int yellow_start;
+    meter_set(2, 0, 64, 32'h0040, 256, 4'h1);
+    yellow_start = u_scoreboard.yellow_bytes[2];
+    for (int index = 0; index < 5; index++)
+      push_group_line(2, base + 40'(index) * 64, 4'hF);
+    wait_quiet(2000);
+    if (u_scoreboard.yellow_bytes[2] - yellow_start != 256)
+      bench_error($sformatf("regulator: %0d yellow bytes from an excess burst of 256",
+                            u_scoreboard.yellow_bytes[2] - yellow_start));
+    meter_level(2, 1, level);
+    if (level >= 160)
+      bench_error($sformatf("regulator: excess level %0d right after the bucket was spent", level));
+    wait_cycles(1300);
+    meter_level(2, 1, level);
+    if (level != 256)
+      bench_error($sformatf("regulator: excess level %0d after an idle gap of 1300 cycles, expected 256", level));
+    yellow_start = u_scoreboard.yellow_bytes[2];
+    for (int index = 0; index < 4; index++)
+      push_group_line(2, base + 40'h1000 + 40'(index) * 64, 4'hF);
+    wait_quiet(2000);
+    if (u_scoreboard.yellow_bytes[2] - yellow_start != 256)
+      bench_error($sformatf("regulator: %0d yellow bytes after the idle gap, expected 256",
+                            u_scoreboard.yellow_bytes[2] - yellow_start));
+    meter_off(2);
+  endtask
+
+
+  // ---------------------------------------------------------------------------
   // Main
   // ---------------------------------------------------------------------------
   initial begin
@@ -2699,6 +2968,7 @@
       "latency":       test_latency();
       "port_disable":  test_port_disable();
       "resets":        test_resets();
+      "regulator":     test_regulator();
       default:         bench_error($sformatf("unknown test %s", test_name));
     endcase
     if (test_name != "idle" && u_scoreboard.downstream_lines == 0)
--- a/tb/iocb_tb_pkg.sv
+++ b/tb/iocb_tb_pkg.sv
@@ -32,10 +32,16 @@
   localparam logic [11:0] REG_CONFIG      = 12'h010;
   localparam logic [11:0] REG_OUTSTANDING = 12'h100;
   localparam logic [11:0] REG_ERRORS      = 12'h104;
+  localparam logic [11:0] REG_METERS      = 12'h140;
+
+  localparam int METER_CIR = 0;
+  localparam int METER_CBS = 1;
+  localparam int METER_EIR = 2;
+  localparam int METER_EBS = 3;
 
   // ID fields. The metal revision is set by metal and vias alone.
   localparam logic [15:0] PART_NUMBER    = 16'h10CB;
-  localparam logic [7:0]  MAJOR_REVISION = 8'h01;
+  localparam logic [7:0]  MAJOR_REVISION = 8'h02;
   localparam logic [3:0]  METAL_REVISION = 4'h0;
   localparam logic [31:0] ID_VALUE       = {PART_NUMBER, MAJOR_REVISION, 4'h0, METAL_REVISION};
 
--- a/tb/iocb_tb_scoreboard.sv
+++ b/tb/iocb_tb_scoreboard.sv
@@ -123,6 +123,23 @@
   int bank_b_edges[4][$];
   int line_last_b_edge[logic [33:0]];
   int port_disabled_edge[2];
+
+  // Bandwidth meters as set by the test
+  logic [3:0]      meter_on = '0;
+  logic [3:0][3:0] meter_yellow_qos = '0;
+  int              green_bytes[4] = '{0, 0, 0, 0};
+  int              yellow_bytes[4] = '{0, 0, 0, 0};
+
+  // Token bounds of each group since its last setting: its burst, and its
+  // rate over the edges since then plus one refill turn of four cycles
+  int              setting_edge[4];
+  int              setting_green[4];
+  int              setting_yellow[4];
+  int              committed_rate[4];
+  int              committed_burst[4];
+  int              excess_rate[4];
+  int              excess_burst[4];
+  real             over_rate_bytes = -1.0e9;
   int early_beats[2];
   logic w_cd_early [DEPTH];
 
@@ -884,10 +901,10 @@
     if (m_awaddr != {line, 6'd0} || m_awlen != 8'd3 || m_awsize != 3'd4 || m_awburst != BURST_INCR || m_awlock != 1'b0)
       bench_error($sformatf("downstream AW addr %h len %0d size %0d burst %0d lock %b for %s",
                             m_awaddr, m_awlen, m_awsize, m_awburst, m_awlock, describe(seq)));
-    if (m_awcache != w_aw[index].cache || m_awprot != w_aw[index].prot || m_awqos != w_aw[index].qos
-        || m_awregion != w_aw[index].region)
-      bench_error($sformatf("downstream AW attributes cache %h prot %h qos %h region %h for %s",
-                            m_awcache, m_awprot, m_awqos, m_awregion, describe(seq)));
+    if (m_awcache != w_aw[index].cache || m_awprot != w_aw[index].prot || m_awregion != w_aw[index].region)
+      bench_error($sformatf("downstream AW attributes cache %h prot %h region %h for %s",
+                            m_awcache, m_awprot, m_awregion, describe(seq)));
+    check_qos(seq);
     if (m_awid[4:3] != line[1:0])
       bench_error($sformatf("downstream AWID %h does not carry bank %0d", m_awid, line[1:0]));
     if (w_beats_in[index] != w_beats[index])
@@ -920,6 +937,62 @@
     match_downstream_beats();
   endtask
 
+  // A write of a metered group leaves with its own QoS when green and with
+  // the lower of its QoS and the group's yellow QoS when yellow. The colour
+  // is counted where the two differ.
+  task automatic check_qos(int seq);
+    aw_t        aw;
+    int         group;
+    int         bytes;
+    logic [3:0] lowered;
+    aw = w_aw[slot(seq)];
+    group = int'(aw.id[7:6]);
+    bytes = (int'(aw.len) + 1) << aw.size;
+    lowered = aw.qos > meter_yellow_qos[group] ? meter_yellow_qos[group] : aw.qos;
+    if (m_awqos != aw.qos && !(meter_on[group] && m_awqos == lowered))
+      bench_error($sformatf("downstream AWQOS %h for %s of group %0d (yellow QoS %h, metered %b)",
+                            m_awqos, describe(seq), group, meter_yellow_qos[group], meter_on[group]));
+    if (meter_on[group] && lowered != aw.qos) begin
+      if (m_awqos == lowered)
+        yellow_bytes[group] += bytes;
+      else
+        green_bytes[group] += bytes;
+      check_tokens(group);
+    end
+  endtask
+
+  // A write reaches the downstream AW after its acceptance, so the bytes seen
+  // here by an edge never exceed those accepted by it. No bucket can give
+  // more than its burst and its refills since the group's setting.
+  task automatic meter_setting(int group, int cir, int cbs, int eir, int ebs);
+    setting_edge[group] = edge_count;
+    setting_green[group] = green_bytes[group];
+    setting_yellow[group] = yellow_bytes[group];
+    committed_rate[group] = cir;
+    committed_burst[group] = cbs;
+    excess_rate[group] = eir;
+    excess_burst[group] = ebs;
+  endtask
+
+  task automatic check_tokens(int group);
+    real cycles;
+    real green_over;
+    real yellow_over;
+    cycles = real'(edge_count - setting_edge[group] + 4);
+    green_over = real'(green_bytes[group] - setting_green[group])
+                 - (real'(committed_burst[group]) + real'(committed_rate[group]) * cycles / 256.0);
+    yellow_over = real'(yellow_bytes[group] - setting_yellow[group])
+                  - (real'(excess_burst[group]) + real'(excess_rate[group]) * cycles / 256.0);
+    if (green_over > over_rate_bytes)
+      over_rate_bytes = green_over;
+    if (yellow_over > over_rate_bytes)
+      over_rate_bytes = yellow_over;
+    if (green_over > 0.0 || yellow_over > 0.0)
+      bench_error($sformatf("regulator: group %0d sent %0d green and %0d yellow bytes in %0d cycles since its setting, over its tokens",
+                            group, green_bytes[group] - setting_green[group], yellow_bytes[group] - setting_yellow[group],
+                            edge_count - setting_edge[group]));
+  endtask
+
   // AXI lets a W beat reach the pin before its AW, so such beats wait here
   // for the next downstream AW.
   task automatic accept_downstream_beat();
