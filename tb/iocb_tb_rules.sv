// =============================================================================
// iocb_tb_rules.sv : clock gate and line RAM rules, bound into the design
// =============================================================================

`timescale 1ns/1ps

package iocb_rules_pkg;

  // Closing times in clk cycles
  localparam int CLOSE_CYCLES       = 0;
  localparam int METER_CLOSE_CYCLES = 0;

  // Reset ends at these edges after the pin is released. The core count
  // includes the edge that arms the register file after its retimed reset.
  localparam int CORE_RESET_EDGES = 4;
  localparam int APB_RESET_EDGES  = 2;

  // Idle state, updated in the middle of every clk cycle before judge fires
  int unsigned idle_cycles;
  bit          request_now;
  bit          from_reset;
  event        judge;

  // Counts
  int unsigned intervals_judged;
  int unsigned intervals_short;
  int unsigned gates;
  int unsigned gate_checks;
  int unsigned ram_writes;
  int unsigned ram_reads;
  int unsigned breaches;
  int unsigned worst_root;
  int unsigned worst_unit;
  int unsigned worst_apb;
  int unsigned worst_reset;
  int unsigned worst_meter;
  int unsigned meter_fill_cycles;
  string       worst_root_gate;
  string       worst_unit_gate;

  function automatic bit ends_with(string text, string tail);
    if (text.len() < tail.len())
      return 1'b0;
    return text.substr(text.len() - tail.len(), text.len() - 1) == tail;
  endfunction

endpackage

// -----------------------------------------------------------------------------
// Idle at the pins
// -----------------------------------------------------------------------------

module iocb_idle_rule (
  input logic         clk,
  input logic         rst_n,
  input logic         pclk,
  input logic         presetn,
  input logic         test_mode,
  input logic         s_awvalid,
  input logic         s_awready,
  input logic         s_wvalid,
  input logic         s_bvalid,
  input logic         s_bready,
  input logic         snp0_acvalid,
  input logic         snp0_acready,
  input logic         snp0_crvalid,
  input logic         snp0_crready,
  input logic [4:0]   snp0_crresp,
  input logic         snp0_cdvalid,
  input logic         snp0_cdready,
  input logic         snp1_acvalid,
  input logic         snp1_acready,
  input logic         snp1_crvalid,
  input logic         snp1_crready,
  input logic [4:0]   snp1_crresp,
  input logic         snp1_cdvalid,
  input logic         snp1_cdready,
  input logic         m_awvalid,
  input logic         m_awready,
  input logic         m_bvalid,
  input logic         m_bready,
  input logic         apb_psel
);

  import iocb_rules_pkg::*;

  int writes;
  int snoops0;
  int snoops1;
  int beats0;
  int beats1;
  int downstream;
  int core_edges;
  int apb_edges;
  bit busy;

  // Reset tails
  always @(posedge clk)
    core_edges <= rst_n !== 1'b1 ? 0 : core_edges + (core_edges < CORE_RESET_EDGES);

  always @(posedge pclk)
    apb_edges <= presetn !== 1'b1 ? 0 : apb_edges + (apb_edges < APB_RESET_EDGES);

  // Handshakes are counted at negedge, one half cycle before the edge that
  // completes them, so the cycle after the last one is the first idle cycle.
  always @(negedge clk) begin
    request_now = s_awvalid | s_wvalid | apb_psel | snp0_crvalid | snp0_cdvalid
                | snp1_crvalid | snp1_cdvalid | m_bvalid;
    if (rst_n !== 1'b1 || presetn !== 1'b1 || test_mode !== 1'b0
        || core_edges < CORE_RESET_EDGES || apb_edges < APB_RESET_EDGES) begin
      writes = 0;
      snoops0 = 0;
      snoops1 = 0;
      beats0 = 0;
      beats1 = 0;
      downstream = 0;
      busy = 1'b1;
    end else begin
      busy = request_now || writes != 0 || snoops0 != 0 || snoops1 != 0 || beats0 != 0
          || beats1 != 0 || downstream != 0;
      if (s_awvalid && s_awready) writes++;
      if (s_bvalid && s_bready) writes--;
      if (snp0_acvalid && snp0_acready) snoops0++;
      if (snp1_acvalid && snp1_acready) snoops1++;
      if (snp0_crvalid && snp0_crready) begin
        snoops0--;
        if (snp0_crresp[0]) beats0 += 4;
      end
      if (snp1_crvalid && snp1_crready) begin
        snoops1--;
        if (snp1_crresp[0]) beats1 += 4;
      end
      if (snp0_cdvalid && snp0_cdready) beats0--;
      if (snp1_cdvalid && snp1_cdready) beats1--;
      if (m_awvalid && m_awready) downstream++;
      if (m_bvalid && m_bready) downstream--;
    end

    // Interval end
    if (busy && idle_cycles > 0) begin
      if (idle_cycles > CLOSE_CYCLES) intervals_judged++;
      else intervals_short++;
    end
    if (busy) from_reset = core_edges < CORE_RESET_EDGES || apb_edges < APB_RESET_EDGES;
    idle_cycles = busy ? 0 : idle_cycles + 1;
    -> judge;
  end

  final begin
    if (idle_cycles > CLOSE_CYCLES) intervals_judged++;
    else if (idle_cycles > 0) intervals_short++;
    $display("RULES %m: %0d idle intervals judged, %0d too short to judge, %0d gates, %0d gate samples, %0d RAM writes, %0d RAM reads, %0d breaches",
             intervals_judged, intervals_short, gates, gate_checks, ram_writes, ram_reads, breaches);
    $display("RULES worst closing: root gates %0d cycles (%s), unit gates %0d cycles (%s), APB gates %0d cycles, after a reset %0d cycles, meter gate %0d cycles after its buckets filled, longest fill %0d cycles",
             worst_root, worst_root_gate, worst_unit, worst_unit_gate, worst_apb, worst_reset, worst_meter,
             meter_fill_cycles);
  end

endmodule

// -----------------------------------------------------------------------------
// Every clock gate
// -----------------------------------------------------------------------------

module iocb_gate_rule (
  input logic enable,
  input logic test_enable
);

  import iocb_rules_pkg::*;

  string path;
  bit    root;
  bit    apb;
  bit    meter;
  bit    open;
  int    worst;

  initial begin
    path = $sformatf("%m");
    root = ends_with(path, ".u_root_gate.u_gate_rule");
    apb = ends_with(path, ".u_apb.u_hold_gate.u_gate_rule") || ends_with(path, ".u_apb.u_read_gate.u_gate_rule");
    meter = ends_with(path, ".u_meter.u_clock_gate.u_gate_rule");
    gates++;
  end

  // The meter gate has a rule of its own, judged in iocb_meter_rule
  always @(judge) begin
    open = enable !== 1'b0 || test_enable !== 1'b0;
    if (!meter && idle_cycles > 0 && !request_now) begin
      if (open && idle_cycles > worst)
        worst = idle_cycles;
      if (open && from_reset) begin
        if (idle_cycles > worst_reset) worst_reset = idle_cycles;
      end else if (open && apb) begin
        if (idle_cycles > worst_apb) worst_apb = idle_cycles;
      end else if (open && root) begin
        if (idle_cycles > worst_root) begin
          worst_root = idle_cycles;
          worst_root_gate = path;
        end
      end else if (open && idle_cycles > worst_unit) begin
        worst_unit = idle_cycles;
        worst_unit_gate = path;
      end
      if (idle_cycles > CLOSE_CYCLES) begin
        gate_checks++;
        if (open) begin
          breaches++;
          $error("RULE gate open in idle cycle %0d: %s enable %b test enable %b", idle_cycles, path,
                 enable, test_enable);
        end
      end
    end
  end

  final
    if (worst > 0 && $test$plusargs("rules_gates"))
      $display("RULES gate %s open until idle cycle %0d", path, worst);

endmodule

// -----------------------------------------------------------------------------
// Line RAM writes at the macro pins
// -----------------------------------------------------------------------------

module iocb_line_ram_rule #(
  parameter int STRB_W = 16
) (
  input logic                clk,
  input logic                test_mode,
  input logic                gate_force,
  input logic [STRB_W-1:0]   write_bytes,
  input logic                low_wclk,
  input logic                low_wen,
  input logic [4*STRB_W-1:0] low_wmask,
  input logic                low_rclk,
  input logic                low_ren,
  input logic                high_wclk,
  input logic                high_wen,
  input logic [4*STRB_W-1:0] high_wmask,
  input logic                high_rclk,
  input logic                high_ren
);

  import iocb_rules_pkg::*;

  localparam int HALF = STRB_W / 2;

  logic [4*STRB_W-1:0] low_expected;
  logic [4*STRB_W-1:0] high_expected;
  bit                  functional;

  for (genvar b = 0; b < HALF; b++) begin : g_byte
    assign low_expected[8*b +: 8]  = {8{write_bytes[b]}};
    assign high_expected[8*b +: 8] = {8{write_bytes[HALF + b]}};
  end

  assign functional = test_mode === 1'b0 && gate_force === 1'b0;

  task automatic judge_write(string half, logic wen, logic [4*STRB_W-1:0] mask, logic [4*STRB_W-1:0] expected);
    if (!functional)
      return;
    if (wen !== 1'b1) begin
      breaches++;
      $error("RULE %m: %s write clock pulsed with wen_in %b", half, wen);
      return;
    end
    ram_writes++;
    if (mask === '0) begin
      breaches++;
      $error("RULE %m: %s macro written with an empty mask", half);
    end else if (mask !== expected) begin
      breaches++;
      $error("RULE %m: %s mask %h differs from the strobes %h", half, mask, expected);
    end
  endtask

  task automatic judge_read(string half, logic ren);
    if (!functional)
      return;
    ram_reads++;
    if (ren !== 1'b1) begin
      breaches++;
      $error("RULE %m: %s read clock pulsed with ren_in %b", half, ren);
    end
  endtask

  always @(posedge low_wclk)  judge_write("low", low_wen, low_wmask, low_expected);
  always @(posedge high_wclk) judge_write("high", high_wen, high_wmask, high_expected);
  always @(posedge low_rclk)  judge_read("low", low_ren);
  always @(posedge high_rclk) judge_read("high", high_ren);

  // A write enable seen at negedge must be followed by a write clock edge
  bit low_pending;
  bit high_pending;

  always @(posedge low_wclk)  low_pending = 1'b0;
  always @(posedge high_wclk) high_pending = 1'b0;

  always @(negedge clk) begin
    if (low_pending) begin
      breaches++;
      $error("RULE %m: low wen_in high without a write clock edge");
    end
    if (high_pending) begin
      breaches++;
      $error("RULE %m: high wen_in high without a write clock edge");
    end
    low_pending = functional && low_wen === 1'b1;
    high_pending = functional && high_wen === 1'b1;
  end

endmodule

// -----------------------------------------------------------------------------
// Bandwidth meter gate, final revision
// -----------------------------------------------------------------------------

`ifdef IOCB_RULES_METER

module iocb_meter_rule #(
  parameter int GROUPS  = 4,
  parameter int RATE_W  = 13,
  parameter int BURST_W = 13,
  parameter int LEVEL_W = 21
) (
  input logic                             enable,
  input logic                             test_enable,
  input logic [GROUPS-1:0]                group_enable,
  input logic [GROUPS-1:0][RATE_W-1:0]    committed_rate,
  input logic [GROUPS-1:0][RATE_W-1:0]    excess_rate,
  input logic [GROUPS-1:0][BURST_W-1:0]   committed_burst,
  input logic [GROUPS-1:0][BURST_W-1:0]   excess_burst,
  input logic [GROUPS-1:0][LEVEL_W-1:0]   committed_level,
  input logic [GROUPS-1:0][LEVEL_W-1:0]   excess_level
);

  import iocb_rules_pkg::*;

  localparam int FRAC_W = LEVEL_W - BURST_W;

  bit          filling;
  bit          open;
  int unsigned full_cycles;

  // Full means the level equals the configured burst
  always_comb begin
    filling = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      if (group_enable[g] && committed_rate[g] != '0
          && committed_level[g] != {committed_burst[g], {FRAC_W{1'b0}}})
        filling = 1'b1;
      if (group_enable[g] && excess_rate[g] != '0
          && excess_level[g] != {excess_burst[g], {FRAC_W{1'b0}}})
        filling = 1'b1;
    end
  end

  always @(judge) begin
    open = enable !== 1'b0 || test_enable !== 1'b0;
    if (idle_cycles == 0 || request_now) begin
      full_cycles = 0;
    end else if (filling) begin
      full_cycles = 0;
      if (idle_cycles > meter_fill_cycles) meter_fill_cycles = idle_cycles;
      gate_checks++;
      if (!open) begin
        breaches++;
        $error("RULE %m: meter gate closed in idle cycle %0d with a bucket below its burst", idle_cycles);
      end
    end else begin
      full_cycles++;
      if (open && full_cycles > worst_meter) worst_meter = full_cycles;
      if (full_cycles > METER_CLOSE_CYCLES) begin
        gate_checks++;
        if (open) begin
          breaches++;
          $error("RULE %m: meter gate open %0d cycles after every bucket filled in idle", full_cycles);
        end
      end
    end
  end

endmodule

bind ingress_meter iocb_meter_rule #(
  .GROUPS  (GROUPS),
  .RATE_W  (RATE_W),
  .BURST_W (BURST_W),
  .LEVEL_W (LEVEL_W)
) u_meter_rule (
  .enable          (u_clock_gate.u_icg.ENA),
  .test_enable     (u_clock_gate.u_icg.SE),
  .group_enable    (group_enable),
  .committed_rate  (committed_rate),
  .excess_rate     (excess_rate),
  .committed_burst (committed_burst),
  .excess_burst    (excess_burst),
  .committed_level (committed_level_q),
  .excess_level    (excess_level_q)
);

`endif

// -----------------------------------------------------------------------------
// Binds
// -----------------------------------------------------------------------------

bind iocb_top iocb_idle_rule u_idle_rule (.*);

bind iocb_clock_gate iocb_gate_rule u_gate_rule (
  .enable      (u_icg.ENA),
  .test_enable (u_icg.SE)
);

bind bank_line_ram iocb_line_ram_rule #(
  .STRB_W (STRB_W)
) u_line_ram_rule (
  .clk         (clk),
  .test_mode   (test_mode),
  .gate_force  (gate_force),
  .write_bytes (write_bytes),
  .low_wclk    (g_deep.u_ram_low.wclk),
  .low_wen     (g_deep.u_ram_low.wen_in),
  .low_wmask   (g_deep.u_ram_low.wmask_in),
  .low_rclk    (g_deep.u_ram_low.rclk),
  .low_ren     (g_deep.u_ram_low.ren_in),
  .high_wclk   (g_deep.u_ram_high.wclk),
  .high_wen    (g_deep.u_ram_high.wen_in),
  .high_wmask  (g_deep.u_ram_high.wmask_in),
  .high_rclk   (g_deep.u_ram_high.rclk),
  .high_ren    (g_deep.u_ram_high.ren_in)
);
