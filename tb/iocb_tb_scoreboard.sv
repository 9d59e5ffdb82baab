// =============================================================================
// iocb_tb_scoreboard.sv : transaction reference model and pin checks
// =============================================================================

`timescale 1ns/1ps

module iocb_tb_scoreboard
  import iocb_tb_pkg::*;
(
  input logic              clk,
  input logic              rst_n,
  input logic              peer_rst_n,
  input logic [1:0]        port_enable_shadow,
  input logic              drain_shadow,

  input logic              s_awvalid,
  input logic              s_awready,
  input aw_t               s_aw,
  input logic              s_wvalid,
  input logic              s_wready,
  input logic [127:0]      s_wdata,
  input logic [15:0]       s_wstrb,
  input logic              s_wlast,
  input logic              s_bvalid,
  input logic              s_bready,
  input logic [7:0]        s_bid,
  input logic [1:0]        s_bresp,

  input logic [1:0]        acvalid,
  input logic [1:0]        acready,
  input logic [1:0][39:0]  acaddr,
  input logic [1:0][3:0]   acsnoop,
  input logic [1:0][2:0]   acprot,
  input logic [1:0]        crvalid,
  input logic [1:0]        crready,
  input logic [1:0][4:0]   crresp,
  input logic [1:0]        cdvalid,
  input logic [1:0]        cdready,
  input logic [1:0][127:0] cddata,
  input logic [1:0]        cdlast,

  input logic              m_awvalid,
  input logic              m_awready,
  input logic [4:0]        m_awid,
  input logic [39:0]       m_awaddr,
  input logic [7:0]        m_awlen,
  input logic [2:0]        m_awsize,
  input logic [1:0]        m_awburst,
  input logic              m_awlock,
  input logic [3:0]        m_awcache,
  input logic [2:0]        m_awprot,
  input logic [3:0]        m_awqos,
  input logic [3:0]        m_awregion,
  input logic              m_wvalid,
  input logic              m_wready,
  input logic [127:0]      m_wdata,
  input logic [15:0]       m_wstrb,
  input logic              m_wlast,
  input logic              m_bvalid,
  input logic              m_bready,
  input logic [4:0]        m_bid,
  input logic [1:0]        m_bresp,

  input logic [1:0]        fill_done,
  input logic [1:0][33:0]  fill_done_line,
  input logic [1:0][511:0] fill_data,
  input logic [1:0]        modify_valid,
  input logic [1:0][33:0]  modify_line,
  input logic [1:0][63:0]  modify_mask,
  input logic [1:0][511:0] modify_data,
  input logic [1:0]        evict_valid,
  input logic [1:0]        evict_ready,
  input logic [1:0][33:0]  evict_line,
  input logic [1:0][511:0] evict_data,
  input logic [1:0]        evict_dirty
);

  localparam int DEPTH         = 1024;
  localparam int RESET_SETTLE  = 8;
  localparam int LATENCY_LIMIT = 5;
  localparam int QUIET_MARGIN  = 8;

  localparam logic [1:0] SNOOP_WAIT_AC  = 2'd0;
  localparam logic [1:0] SNOOP_WAIT_CR  = 2'd1;
  localparam logic [1:0] SNOOP_DONE     = 2'd2;
  localparam logic [1:0] SNOOP_SKIPPED  = 2'd3;

  // ---------------------------------------------------------------------------
  // Write records, indexed by acceptance number
  // ---------------------------------------------------------------------------
  aw_t          w_aw            [DEPTH];
  kind_t        w_kind          [DEPTH];
  int           w_accept_edge   [DEPTH];
  int           w_beats         [DEPTH];
  int           w_beats_in      [DEPTH];
  int           w_last_beat_edge[DEPTH];
  logic [63:0]  w_mask          [DEPTH];
  logic [511:0] w_data          [DEPTH];
  logic [1:0]   w_snoop_state   [DEPTH][2];
  int           w_cr_edge       [DEPTH][2];
  logic         w_snoop_error   [DEPTH];
  logic         w_dirty         [DEPTH];
  logic [511:0] w_dirty_data    [DEPTH];
  int           w_dirty_beats   [DEPTH];
  logic         w_ds_aw_done    [DEPTH];
  logic         w_ds_b_done     [DEPTH];
  logic [1:0]   w_ds_resp       [DEPTH];

  int b_order[$];
  int w_owed[$];
  int live[$];
  int snoop_wait[2][$];
  int data_wait[2][$];
  int data_beat[2];
  int ds_jobs[$];
  logic [127:0] early_data[$];
  logic [15:0]  early_strobe[$];
  logic         early_last[$];
  int ds_beat;
  int ds_id_seq[32];
  logic [31:0] ds_id_busy;
  int bank_outstanding[4];
  int bank_b_edges[4][$];
  int line_last_b_edge[logic [33:0]];
  int port_disabled_edge[2];
  int early_beats[2];
  logic w_cd_early [DEPTH];

  // Latency history, one entry per clock edge. stall_sum[b][n] counts the
  // cycles up to the one that begins at edge n in which the bound of a bank b
  // line grows. dirty_cd_at[p][n] is 4 * write + bank for a dirty CD beat
  // taken on port p at edge n, else -1. bank_aw_edges[b] holds the edges that
  // began the first valid cycle of bank b's AWs of the last four cycles.
  int           stall_sum[4][$];
  int           stall_detail[4][$];
  int           bank_aw_edges[4][$];
  int           dirty_cd_at[2][$];
  logic         latency_seen[int];
  logic [127:0] early_cd_data[2][2];
  int           early_cd_edge[2][2];
  logic         cd_offered[2];

  // ---------------------------------------------------------------------------
  // Counters and figures
  // ---------------------------------------------------------------------------
  int   edge_count;
  int   reset_edges;
  logic reset_seen;
  int   next_seq;
  int   outstanding;
  int   port_busy[2];
  int   error_responses;
  int   accepted;
  int   downstream_lines;
  int   dirty_lines;
  int   last_activity_edge;

  logic aw_open;
  int   aw_open_seq;

  int   latency_checked;
  int   latency_worst;
  int   latency_gross_worst;
  int   latency_pairs;
  int   latency_dirty;
  int   latency_early_cd;
  int   latency_stalled;
  int   latency_behind_two;
  int   order_checked;

  int   window_start_edge;
  int   window_min_outstanding;
  int   window_max_outstanding;
  int   window_min_port_busy[2];

  // Reference image and filled lines
  typedef struct packed {
    int           base_seq;
    logic [511:0] base;
    logic [511:0] fill;
    logic [63:0]  mask;
    logic [511:0] mods;
  } copy_t;

  logic [511:0] image[logic [33:0]];
  copy_t        copies[2][logic [33:0]];
  int           w_first_ac_edge[DEPTH];
  logic [511:0] w_after        [DEPTH];
  logic         w_after_done   [DEPTH];
  logic [511:0] w_ds_line      [DEPTH];
  logic [63:0]  w_ds_strobe    [DEPTH];
  copy_t        w_copy         [DEPTH][2];
  logic         w_copy_held    [DEPTH][2];
  int           w_copy_port    [DEPTH];
  logic [511:0] w_copy_expected[DEPTH];
  int           fills_checked;
  int           copies_merged;
  int           image_lines;
  int           lines_evicted;
  int           lines_dropped;

  initial begin
    edge_count = 0;
    reset_edges = 0;
    reset_seen = 1'b0;
    error_responses = 0;
    accepted = 0;
    downstream_lines = 0;
    dirty_lines = 0;
    latency_checked = 0;
    latency_worst = 0;
    latency_gross_worst = 0;
    latency_pairs = 0;
    latency_dirty = 0;
    latency_early_cd = 0;
    latency_stalled = 0;
    latency_behind_two = 0;
    order_checked = 0;
    fills_checked = 0;
    copies_merged = 0;
    image_lines = 0;
    lines_evicted = 0;
    lines_dropped = 0;
    port_disabled_edge[0] = -1;
    port_disabled_edge[1] = -1;
    last_activity_edge = 0;
    for (int port = 0; port < 2; port++) begin
      dirty_cd_at[port].push_back(-1);
      cd_offered[port] = 1'b0;
    end
    clear_state();
    start_window();
  end

  function automatic void clear_state();
    b_order.delete();
    w_owed.delete();
    live.delete();
    ds_jobs.delete();
    early_data.delete();
    early_strobe.delete();
    early_last.delete();
    for (int port = 0; port < 2; port++) begin
      snoop_wait[port].delete();
      data_wait[port].delete();
      data_beat[port] = 0;
      early_beats[port] = 0;
      port_busy[port] = 0;
    end
    for (int bank = 0; bank < 4; bank++) begin
      bank_outstanding[bank] = 0;
      bank_b_edges[bank].delete();
      bank_aw_edges[bank].delete();
    end
    for (int id = 0; id < 32; id++)
      ds_id_seq[id] = -1;
    ds_id_busy = '0;
    ds_beat = 0;
    next_seq = 0;
    outstanding = 0;
    error_responses = 0;
    aw_open = 1'b0;
    aw_open_seq = -1;
  endfunction

  function automatic void start_window();
    window_start_edge = edge_count;
    window_min_outstanding = outstanding;
    window_max_outstanding = outstanding;
    for (int port = 0; port < 2; port++) begin
      window_min_port_busy[port] = port_busy[port];
    end
  endfunction

  function automatic logic quiet();
    return outstanding == 0 && port_busy[0] == 0 && port_busy[1] == 0 && ds_jobs.size() == 0 && early_data.size() == 0
           && edge_count - last_activity_edge > QUIET_MARGIN;
  endfunction

  function automatic int slot(int seq);
    return seq % DEPTH;
  endfunction

  function automatic logic legal(int seq);
    return w_kind[slot(seq)] == KIND_UNIQUE || w_kind[slot(seq)] == KIND_LINE_UNIQUE;
  endfunction

  function automatic logic [33:0] line_of(int seq);
    return w_aw[slot(seq)].addr[39:6];
  endfunction

  function automatic string describe(int seq);
    aw_t aw;
    aw = w_aw[slot(seq)];
    return $sformatf("write #%0d (id %h addr %h len %0d size %0d burst %0d snoop %0d)",
                     seq, aw.id, aw.addr, aw.len, aw.size, aw.burst, aw.snoop);
  endfunction

  // Oldest live write of a line still waiting for an AC on this port
  function automatic int find_snoop_target(int port, logic [33:0] line);
    foreach (live[index]) begin
      int seq;
      seq = live[index];
      if (line_of(seq) == line && w_snoop_state[slot(seq)][port] == SNOOP_WAIT_AC && !w_ds_aw_done[slot(seq)])
        return seq;
    end
    return -1;
  endfunction

  // Oldest live write of a line without its downstream AW
  function automatic int find_downstream_target(logic [33:0] line);
    foreach (live[index]) begin
      int seq;
      seq = live[index];
      if (line_of(seq) == line && !w_ds_aw_done[slot(seq)])
        return seq;
    end
    return -1;
  endfunction

  function automatic logic port_was_disabled(int port, int seq);
    return port_disabled_edge[port] >= w_accept_edge[slot(seq)];
  endfunction

  // ---------------------------------------------------------------------------
  // Reference image of the system cache and the clusters' filled lines
  // ---------------------------------------------------------------------------
  // A fill is ordered after every write of its line whose first AC handshake
  // came before the edge at which the cluster installs it, and before every
  // other. Its expected contents are the line after the newest such write,
  // which is known only once that write has left, and the cluster's own
  // changes are laid over them.
  function automatic logic [511:0] image_of(logic [33:0] line);
    if (image.exists(line))
      return image[line];
    return '0;
  endfunction

  function automatic void check_fill(int port, logic [33:0] line, copy_t copy);
    fills_checked++;
    for (int position = 0; position < 64; position++)
      if (copy.fill[8*position +: 8] !== copy.base[8*position +: 8]) begin
        bench_error($sformatf("refill: cluster %0d filled line %h with byte %0d as %h, the reference holds %h",
                              port, {line, 6'd0}, position, copy.fill[8*position +: 8], copy.base[8*position +: 8]));
        return;
      end
  endfunction

  // Base taken from the write it waits for, once that write has left
  function automatic logic resolve_copy(int port, logic [33:0] line, inout copy_t copy);
    if (copy.base_seq >= 0) begin
      if (!w_after_done[slot(copy.base_seq)])
        return 1'b0;
      copy.base = w_after[slot(copy.base_seq)];
      copy.base_seq = -1;
      check_fill(port, line, copy);
    end
    return 1'b1;
  endfunction

  function automatic void install_copy(int port, logic [33:0] line, logic [511:0] data);
    copy_t copy;
    int    newest;
    if (copies[port].exists(line))
      bench_error($sformatf("testbench: cluster %0d filled line %h, which it holds", port, {line, 6'd0}));
    newest = -1;
    foreach (live[position])
      if (line_of(live[position]) == line && w_first_ac_edge[slot(live[position])] >= 0)
        newest = live[position];
    copy.fill = data;
    copy.mask = '0;
    copy.mods = '0;
    copy.base = image_of(line);
    copy.base_seq = newest >= 0 && !w_after_done[slot(newest)] ? newest : -1;
    if (copy.base_seq < 0)
      check_fill(port, line, copy);
    copies[port][line] = copy;
  endfunction

  function automatic void change_copy(int port, logic [33:0] line, logic [63:0] mask, logic [511:0] data);
    if (!copies[port].exists(line)) begin
      bench_error($sformatf("testbench: cluster %0d changed line %h, which it does not hold", port, {line, 6'd0}));
      return;
    end
    for (int position = 0; position < 64; position++)
      if (mask[position])
        copies[port][line].mods[8*position +: 8] = data[8*position +: 8];
    copies[port][line].mask |= mask;
  endfunction

  // Expected dirty line of a write whose snoop took a filled line
  function automatic void expect_copy(int seq);
    int    index;
    int    port;
    copy_t copy;
    index = slot(seq);
    port = w_copy_port[index];
    copy = w_copy[index][port];
    if (!resolve_copy(port, line_of(seq), copy))
      bench_error($sformatf("refill: %s merges a line filled after %s, which has not left",
                            describe(seq), describe(copy.base_seq)));
    for (int position = 0; position < 64; position++)
      w_copy_expected[index][8*position +: 8] = copy.mask[position] ? copy.mods[8*position +: 8]
                                                                    : copy.base[8*position +: 8];
    copies_merged++;
  endfunction

  // The line as the system cache must hold it once the write has left
  function automatic void write_image(int seq);
    int          index;
    logic [33:0] line;
    logic [511:0] after;
    index = slot(seq);
    line = line_of(seq);
    after = image_of(line);
    for (int position = 0; position < 64; position++)
      if (w_ds_strobe[index][position])
        after[8*position +: 8] = w_ds_line[index][8*position +: 8];
    if (!image.exists(line))
      image_lines++;
    image[line] = after;
    w_after[index] = after;
    w_after_done[index] = 1'b1;
    for (int port = 0; port < 2; port++)
      if (copies[port].exists(line)) begin
        copy_t copy;
        copy = copies[port][line];
        if (copy.base_seq == seq) begin
          void'(resolve_copy(port, line, copy));
          copies[port][line] = copy;
        end
      end
  endfunction

  // A line given back by a cluster must be its expected copy, and a changed
  // line is written whole into the image
  function automatic void evict_copy(int port, logic [33:0] line, logic [511:0] data, logic dirty);
    copy_t        copy;
    logic [511:0] expected;
    if (!copies[port].exists(line)) begin
      bench_error($sformatf("testbench: cluster %0d evicted line %h, which it does not hold", port, {line, 6'd0}));
      return;
    end
    copy = copies[port][line];
    copies[port].delete(line);
    foreach (live[position])
      if (line_of(live[position]) == line && w_accept_edge[slot(live[position])] < edge_count
          && !w_ds_b_done[slot(live[position])]) begin
        bench_error($sformatf("write-back: cluster %0d evicted line %h while %s is in flight", port, {line, 6'd0},
                              describe(live[position])));
        break;
      end
    if (!resolve_copy(port, line, copy))
      bench_error($sformatf("write-back: cluster %0d evicted line %h filled after %s, which has not left", port,
                            {line, 6'd0}, describe(copy.base_seq)));
    for (int position = 0; position < 64; position++)
      expected[8*position +: 8] = copy.mask[position] ? copy.mods[8*position +: 8] : copy.base[8*position +: 8];
    if (dirty !== (copy.mask != 0)) begin
      bench_error($sformatf("write-back: cluster %0d gave back line %h as %s, the reference holds %0d changed bytes",
                            port, {line, 6'd0}, dirty ? "changed" : "clean", $countones(copy.mask)));
      return;
    end
    if (!dirty) begin
      lines_dropped++;
      return;
    end
    for (int position = 0; position < 64; position++)
      if (data[8*position +: 8] !== expected[8*position +: 8]) begin
        bench_error($sformatf("write-back: cluster %0d evicted line %h with byte %0d as %h, the reference holds %h (%s)",
                              port, {line, 6'd0}, position, data[8*position +: 8], expected[8*position +: 8],
                              copy.mask[position] ? "changed" : "filled"));
        break;
      end
    if (!image.exists(line))
      image_lines++;
    image[line] = expected;
    lines_evicted++;
  endfunction

  function automatic int changed_copies();
    int    count;
    copy_t held[logic [33:0]];
    count = 0;
    for (int port = 0; port < 2; port++) begin
      held = copies[port];
      foreach (held[line])
        if (held[line].mask != 0)
          count++;
    end
    return count;
  endfunction

  // The copies stay through a core reset alone, so none may still wait for
  // a write that the reset has cut
  function automatic void keep_copies();
    copy_t held[logic [33:0]];
    for (int port = 0; port < 2; port++) begin
      held = copies[port];
      foreach (held[line])
        if (held[line].base_seq >= 0) begin
          bench_error($sformatf("refill: cluster %0d filled line %h after %s, which a core reset cut", port,
                                {line, 6'd0}, describe(held[line].base_seq)));
          copies[port][line].base_seq = -1;
          copies[port][line].base = held[line].fill;
        end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Accepted write, W beat, snoop and downstream events
  // ---------------------------------------------------------------------------
  task automatic accept_write();
    int seq;
    int index;
    if (drain_shadow)
      bench_error($sformatf("AW %h accepted while CTRL.DRAIN is set", s_aw.addr));
    if (outstanding >= DEPTH - 4)
      bench_error("testbench write record overflow");
    seq = next_seq++;
    index = slot(seq);
    w_aw[index] = s_aw;
    w_kind[index] = classify(s_aw);
    w_accept_edge[index] = edge_count;
    w_beats[index] = beat_count(s_aw);
    w_beats_in[index] = 0;
    w_last_beat_edge[index] = edge_count;
    w_mask[index] = '0;
    w_data[index] = '0;
    w_snoop_state[index][0] = SNOOP_WAIT_AC;
    w_snoop_state[index][1] = SNOOP_WAIT_AC;
    w_cr_edge[index][0] = -1;
    w_cr_edge[index][1] = -1;
    w_snoop_error[index] = 1'b0;
    w_dirty[index] = 1'b0;
    w_dirty_data[index] = '0;
    w_dirty_beats[index] = 0;
    w_cd_early[index] = 1'b0;
    w_first_ac_edge[index] = -1;
    w_after_done[index] = 1'b0;
    w_ds_line[index] = '0;
    w_ds_strobe[index] = '0;
    w_copy_held[index][0] = 1'b0;
    w_copy_held[index][1] = 1'b0;
    w_copy_port[index] = -1;
    w_ds_aw_done[index] = 1'b0;
    w_ds_b_done[index] = 1'b0;
    w_ds_resp[index] = RESP_OKAY;
    b_order.push_back(seq);
    outstanding++;
    accepted++;
    if (w_beats[index] > 0)
      w_owed.push_back(seq);
    if (legal(seq))
      live.push_back(seq);
  endtask

  task automatic accept_beat();
    int seq;
    int index;
    int beat;
    logic [15:0] lanes;
    logic [39:0] address;
    int row;
    if (w_owed.size() == 0) begin
      bench_error("W beat accepted at the ACE-Lite port while no beat was owed to an accepted AW");
      return;
    end
    seq = w_owed[0];
    index = slot(seq);
    beat = w_beats_in[index];
    if (s_wlast !== (beat == w_beats[index] - 1))
      bench_error($sformatf("%s: WLAST %b on beat %0d", describe(seq), s_wlast, beat));
    if (legal(seq)) begin
      lanes = beat_lanes(w_aw[index], beat) & s_wstrb;
      address = beat_address(w_aw[index], beat);
      row = int'(address[5:4]);
      for (int lane = 0; lane < 16; lane++)
        if (lanes[lane]) begin
          w_mask[index][16*row + lane] = 1'b1;
          w_data[index][8*(16*row + lane) +: 8] = s_wdata[8*lane +: 8];
        end
    end
    w_beats_in[index] = beat + 1;
    w_last_beat_edge[index] = edge_count;
    if (beat + 1 == w_beats[index])
      void'(w_owed.pop_front());
  endtask

  task automatic accept_snoop(int port);
    int seq;
    logic [33:0] line;
    line = acaddr[port][39:6];
    if (acaddr[port][5:0] != 6'd0)
      bench_error($sformatf("snoop port %0d: ACADDR %h is not line aligned", port, acaddr[port]));
    seq = find_snoop_target(port, line);
    if (seq < 0) begin
      bench_error($sformatf("snoop port %0d: AC for line %h with no accepted write waiting for it", port, acaddr[port]));
      return;
    end
    if (acsnoop[port] !== (w_kind[slot(seq)] == KIND_LINE_UNIQUE ? SNOOP_MAKE_INVALID : SNOOP_CLEAN_INVALID))
      bench_error($sformatf("snoop port %0d: ACSNOOP %b for %s", port, acsnoop[port], describe(seq)));
    if (acprot[port] !== w_aw[slot(seq)].prot)
      bench_error($sformatf("snoop port %0d: ACPROT %b, AWPROT was %b", port, acprot[port], w_aw[slot(seq)].prot));
    w_snoop_state[slot(seq)][port] = SNOOP_WAIT_CR;
    if (w_first_ac_edge[slot(seq)] < 0)
      w_first_ac_edge[slot(seq)] = edge_count;
    if (copies[port].exists(line)) begin
      w_copy[slot(seq)][port] = copies[port][line];
      w_copy_held[slot(seq)][port] = 1'b1;
      copies[port].delete(line);
    end
    snoop_wait[port].push_back(seq);
    port_busy[port]++;
  endtask

  task automatic accept_response(int port);
    int seq;
    int index;
    if (snoop_wait[port].size() == 0) begin
      bench_error($sformatf("snoop port %0d: CR taken with no snoop outstanding", port));
      return;
    end
    seq = snoop_wait[port].pop_front();
    index = slot(seq);
    w_snoop_state[index][port] = SNOOP_DONE;
    w_cr_edge[index][port] = edge_count;
    if (crresp[port][CR_ERROR])
      w_snoop_error[index] = 1'b1;
    if (crresp[port][CR_DATA_TRANSFER]) begin
      if (crresp[port][CR_PASS_DIRTY]) begin
        if (w_dirty[index])
          bench_error($sformatf("testbench: dirty data from both clusters for %s", describe(seq)));
        w_dirty[index] = 1'b1;
        dirty_lines++;
        if (w_copy_held[index][port])
          w_copy_port[index] = port;
      end
      if (cd_offered[port])
        w_cd_early[index] = 1'b1;
      cd_offered[port] = 1'b0;
      data_wait[port].push_back(2 * seq + int'(crresp[port][CR_PASS_DIRTY]));

      // Beats taken ahead of this CR belong to it
      for (int beat = 0; beat < early_beats[port]; beat++)
        take_snoop_beat(port, early_cd_data[port][beat], early_cd_edge[port][beat]);
      early_beats[port] = 0;
    end else begin
      if (early_beats[port] > 0)
        bench_error($sformatf("snoop port %0d: %0d CD beats taken ahead of a CR without DataTransfer for %s",
                              port, early_beats[port], describe(seq)));
      early_beats[port] = 0;
      port_busy[port]--;
    end
  endtask

  // Up to two beats may be taken ahead of their CR, and wait here for it
  task automatic accept_snoop_data(int port);
    if (data_wait[port].size() == 0) begin
      if (early_beats[port] >= 2) begin
        bench_error($sformatf("snoop port %0d: a third CD beat taken before the CR of its snoop", port));
        return;
      end
      early_cd_data[port][early_beats[port]] = cddata[port];
      early_cd_edge[port][early_beats[port]] = edge_count;
      early_beats[port]++;
      return;
    end
    take_snoop_beat(port, cddata[port], edge_count);
  endtask

  task automatic take_snoop_beat(int port, logic [127:0] data, int taken_edge);
    int seq;
    int index;
    logic dirty;
    seq = data_wait[port][0] / 2;
    dirty = data_wait[port][0] % 2 == 1;
    index = slot(seq);
    if (dirty) begin
      w_dirty_data[index][128*data_beat[port] +: 128] = data;
      w_dirty_beats[index] = data_beat[port] + 1;
      dirty_cd_at[port][taken_edge] = 4 * seq + int'(w_aw[index].addr[7:6]);
    end
    data_beat[port]++;
    if (data_beat[port] == 4) begin
      void'(data_wait[port].pop_front());
      data_beat[port] = 0;
      port_busy[port]--;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Latency from the last CR to the downstream AW
  // ---------------------------------------------------------------------------
  // Cycle 0 begins at the edge of the last CR handshake on an enabled port.
  // The line's AW must be valid by cycle 5, plus one cycle for each cycle from
  // cycle 1 until its AW in which another AW is valid, four lines owe their
  // downstream W beats, or eight lines of the bank hold a completion tracker.
  task automatic check_latency(int seq, int valid_edge);
    int   index;
    int   last_cr;
    int   latency;
    int   bank;
    int   stalls;
    int   bound;
    int   other;
    index = slot(seq);
    last_cr = -1;
    for (int port = 0; port < 2; port++)
      if (w_snoop_state[index][port] == SNOOP_DONE && w_cr_edge[index][port] > last_cr)
        last_cr = w_cr_edge[index][port];
    if (last_cr < 0)
      return;
    bank = int'(w_aw[index].addr[7:6]);

    // Conditions under which the bound applies
    if (w_last_beat_edge[index] > last_cr - 12)
      return;
    for (int edge_index = last_cr < 12 ? 0 : last_cr - 12; edge_index <= last_cr; edge_index++)
      for (int port = 0; port < 2; port++) begin
        other = dirty_cd_at[port][edge_index];
        if (other >= 0 && other % 4 == bank && other / 4 != seq)
          return;
      end
    foreach (live[position])
      if (live[position] < seq && line_of(live[position]) == line_of(seq) && !w_ds_b_done[slot(live[position])])
        return;
    if (line_last_b_edge.exists(line_of(seq)) && line_last_b_edge[line_of(seq)] > last_cr - 6)
      return;

    latency = valid_edge - last_cr - 1;
    stalls = valid_edge - 2 > last_cr ? stall_sum[bank][valid_edge - 2] - stall_sum[bank][last_cr] : 0;
    bound = LATENCY_LIMIT + stalls;
    latency_checked++;
    if (stalls > 0)
      latency_stalled++;
    if (bank_aw_edges[bank].size() >= 2)
      latency_behind_two++;
    if (latency - stalls > latency_worst)
      latency_worst = latency - stalls;
    if (latency > latency_gross_worst)
      latency_gross_worst = latency;
    if (w_dirty[index])
      latency_dirty++;
    if (w_cd_early[index])
      latency_early_cd++;
    if (latency_seen.exists(4 * (last_cr - 1) + bank))
      latency_pairs++;
    latency_seen[4 * last_cr + bank] = 1'b1;
    if (latency > bound) begin
      for (int cycle = 1; cycle <= latency; cycle++)
        $display("latency: cycle %0d of %s: m_awvalid %0d, lines owing W %0d, lines of bank %0d held %0d, bank AWs first valid in the three cycles before %0d",
                 cycle, describe(seq), stall_detail[bank][last_cr + cycle] / 10000 % 10, stall_detail[bank][last_cr + cycle] / 100 % 100,
                 bank, stall_detail[bank][last_cr + cycle] % 100, stall_detail[bank][last_cr + cycle] / 100000);
      bench_error($sformatf("latency: %s has its downstream AW in cycle %0d after its last CR, bound %0d (%0d stalled cycles)",
                            describe(seq), latency, bound, stalls));
    end
  endtask

  // Growth of the bound in the cycle that ended at this edge, before its
  // handshakes are taken. As for cycle 0, the cycle of a handshake is the one
  // that begins with its edge, so a line holds its completion tracker through
  // the cycle that begins three edges after its m_b handshake. The bank's AWs
  // first valid in the three cycles before only go into the trace, since a
  // bank has three commit queue places and a third line does not wait for the
  // two before it.
  task automatic record_stalls();
    int held;
    int previous;
    int recent;
    for (int bank = 0; bank < 4; bank++) begin
      while (bank_b_edges[bank].size() > 0 && bank_b_edges[bank][0] < edge_count - 4)
        void'(bank_b_edges[bank].pop_front());
      held = bank_outstanding[bank] + bank_b_edges[bank].size();
      while (bank_aw_edges[bank].size() > 0 && bank_aw_edges[bank][0] < edge_count - 4)
        void'(bank_aw_edges[bank].pop_front());
      recent = bank_aw_edges[bank].size();
      previous = stall_sum[bank].size() > 0 ? stall_sum[bank][$] : 0;
      stall_sum[bank].push_back(previous + int'(rst_n && (m_awvalid || ds_jobs.size() >= 4 || held >= 8)));
      stall_detail[bank].push_back(100000 * recent + 10000 * int'(m_awvalid) + 100 * ds_jobs.size() + held);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Commit order within a bank
  // ---------------------------------------------------------------------------
  // Edge of the last CR from which the line is sure to be commit-ready, with
  // its W beats and the B of every older write of its line far enough back
  // for the latency conditions, or -1 while that is not yet known.
  function automatic int ready_edge(int seq);
    int   index;
    int   ready;
    int   bank;
    int   other;
    logic clean;
    index = slot(seq);
    ready = -1;
    for (int port = 0; port < 2; port++) begin
      if (w_snoop_state[index][port] != SNOOP_DONE)
        return -1;
      if (w_cr_edge[index][port] > ready)
        ready = w_cr_edge[index][port];
    end
    if (w_beats_in[index] != w_beats[index])
      return -1;
    foreach (live[position])
      if (live[position] < seq && line_of(live[position]) == line_of(seq) && !w_ds_b_done[slot(live[position])])
        return -1;
    if (w_last_beat_edge[index] + 12 > ready)
      ready = w_last_beat_edge[index] + 12;
    if (line_last_b_edge.exists(line_of(seq)) && line_last_b_edge[line_of(seq)] + 6 > ready)
      ready = line_last_b_edge[line_of(seq)] + 6;

    // Dirty CD beats of the bank push the edge on
    bank = int'(w_aw[index].addr[7:6]);
    do begin
      clean = 1'b1;
      for (int edge_index = ready - 12; edge_index <= ready && clean; edge_index++)
        for (int port = 0; port < 2; port++) begin
          other = edge_index >= 0 && edge_index < dirty_cd_at[port].size() ? dirty_cd_at[port][edge_index] : -1;
          if (other >= 0 && other % 4 == bank && other / 4 != seq) begin
            ready = edge_index + 13;
            clean = 1'b0;
          end
        end
    end while (!clean && ready < edge_count);
    return clean && ready < edge_count ? ready : -1;
  endfunction

  // An older line of the bank that was sure to be commit-ready before this
  // line's last CR must have its AW first.
  task automatic check_commit_order(int seq);
    int index;
    int earliest;
    int ready;
    int bank;
    index = slot(seq);
    bank = int'(w_aw[index].addr[7:6]);
    earliest = w_accept_edge[index];
    for (int port = 0; port < 2; port++)
      if (w_snoop_state[index][port] == SNOOP_DONE && w_cr_edge[index][port] > earliest)
        earliest = w_cr_edge[index][port];
    foreach (live[position]) begin
      int other;
      other = live[position];
      if (other < seq && !w_ds_aw_done[slot(other)] && int'(w_aw[slot(other)].addr[7:6]) == bank
          && line_of(other) != line_of(seq)) begin
        ready = ready_edge(other);
        order_checked++;
        if (ready >= 0 && ready < earliest)
          bench_error($sformatf("downstream AW for %s (last CR at edge %0d) ahead of older %s of bank %0d, commit-ready from edge %0d",
                                describe(seq), earliest, describe(other), bank, ready));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Downstream AW, W and B
  // ---------------------------------------------------------------------------
  task automatic open_downstream();
    int seq;
    seq = find_downstream_target(m_awaddr[39:6]);
    aw_open = 1'b1;
    aw_open_seq = seq;
    if (seq < 0) begin
      bench_error($sformatf("downstream AW for line %h with no accepted write of that line", m_awaddr));
    end else begin
      check_latency(seq, edge_count);
      check_commit_order(seq);
    end
    bank_aw_edges[m_awaddr[7:6]].push_back(edge_count - 1);
  endtask

  task automatic accept_downstream();
    int seq;
    int index;
    logic [33:0] line;
    seq = aw_open_seq;
    aw_open = 1'b0;
    if (seq < 0)
      return;
    index = slot(seq);
    line = line_of(seq);
    downstream_lines++;
    if (m_awaddr != {line, 6'd0} || m_awlen != 8'd3 || m_awsize != 3'd4 || m_awburst != BURST_INCR || m_awlock != 1'b0)
      bench_error($sformatf("downstream AW addr %h len %0d size %0d burst %0d lock %b for %s",
                            m_awaddr, m_awlen, m_awsize, m_awburst, m_awlock, describe(seq)));
    if (m_awcache != w_aw[index].cache || m_awprot != w_aw[index].prot || m_awqos != w_aw[index].qos
        || m_awregion != w_aw[index].region)
      bench_error($sformatf("downstream AW attributes cache %h prot %h qos %h region %h for %s",
                            m_awcache, m_awprot, m_awqos, m_awregion, describe(seq)));
    if (m_awid[4:3] != line[1:0])
      bench_error($sformatf("downstream AWID %h does not carry bank %0d", m_awid, line[1:0]));
    if (w_beats_in[index] != w_beats[index])
      bench_error($sformatf("downstream AW for %s before all its W beats (%0d of %0d)",
                            describe(seq), w_beats_in[index], w_beats[index]));
    for (int port = 0; port < 2; port++) begin
      if (w_snoop_state[index][port] == SNOOP_WAIT_CR)
        bench_error($sformatf("downstream AW for %s before the CR of port %0d", describe(seq), port));
      else if (w_snoop_state[index][port] == SNOOP_WAIT_AC) begin
        if (port_was_disabled(port, seq))
          w_snoop_state[index][port] = SNOOP_SKIPPED;
        else
          bench_error($sformatf("downstream AW for %s that was never snooped on enabled port %0d", describe(seq), port));
      end
    end
    foreach (live[position]) begin
      int other;
      other = live[position];
      if (other != seq && line_of(other) == line && w_ds_aw_done[slot(other)] && !w_ds_b_done[slot(other)])
        bench_error($sformatf("downstream AW for %s while %s of the same line waits for its B",
                              describe(seq), describe(other)));
    end
    if (ds_id_busy[m_awid])
      bench_error($sformatf("downstream AWID %h reused before its B", m_awid));
    ds_id_busy[m_awid] = 1'b1;
    ds_id_seq[m_awid] = seq;
    bank_outstanding[m_awid[4:3]]++;
    w_ds_aw_done[index] = 1'b1;
    ds_jobs.push_back(seq);
    match_downstream_beats();
  endtask

  // AXI lets a W beat reach the pin before its AW, so such beats wait here
  // for the next downstream AW.
  task automatic accept_downstream_beat();
    early_data.push_back(m_wdata);
    early_strobe.push_back(m_wstrb);
    early_last.push_back(m_wlast);
    match_downstream_beats();
  endtask

  task automatic match_downstream_beats();
    while (early_data.size() > 0 && ds_jobs.size() > 0) begin
      check_downstream_beat(early_data.pop_front(), early_strobe.pop_front(), early_last.pop_front());
    end
  endtask

  task automatic check_downstream_beat(logic [127:0] wdata, logic [15:0] wstrb, logic wlast);
    int seq;
    int index;
    int byte_index;
    logic [15:0]  strobe;
    logic [127:0] data;
    seq = ds_jobs[0];
    index = slot(seq);
    if (ds_beat == 0 && w_copy_port[index] >= 0)
      expect_copy(seq);
    for (int lane = 0; lane < 16; lane++) begin
      byte_index = 16 * ds_beat + lane;
      strobe[lane] = w_dirty[index] | w_mask[index][byte_index];
      data[8*lane +: 8] = w_mask[index][byte_index] ? w_data[index][8*byte_index +: 8]
                        : w_copy_port[index] >= 0 ? w_copy_expected[index][8*byte_index +: 8]
                                                  : w_dirty_data[index][8*byte_index +: 8];
    end
    w_ds_strobe[index][16*ds_beat +: 16] = strobe;
    w_ds_line[index][128*ds_beat +: 128] = data;
    if (w_dirty[index] && w_dirty_beats[index] <= ds_beat)
      bench_error($sformatf("downstream W beat %0d of %s sent before its dirty snoop data arrived", ds_beat, describe(seq)));
    if (wstrb !== strobe)
      bench_error($sformatf("downstream W beat %0d of %s: WSTRB %h, expected %h", ds_beat, describe(seq), wstrb, strobe));
    for (int lane = 0; lane < 16; lane++)
      if (strobe[lane] && wdata[8*lane +: 8] !== data[8*lane +: 8]) begin
        bench_error($sformatf("downstream W beat %0d of %s: byte %0d is %h, expected %h (%s)", ds_beat, describe(seq),
                              16 * ds_beat + lane, wdata[8*lane +: 8], data[8*lane +: 8],
                              w_mask[index][16*ds_beat + lane] ? "written"
                              : w_copy_port[index] >= 0 ? "dirty, filled copy" : "dirty"));
        break;
      end
    if (wlast !== (ds_beat == 3))
      bench_error($sformatf("downstream W beat %0d of %s: WLAST %b", ds_beat, describe(seq), wlast));
    ds_beat++;
    if (ds_beat == 4) begin
      write_image(seq);
      void'(ds_jobs.pop_front());
      ds_beat = 0;
    end
  endtask

  task automatic accept_downstream_response();
    int seq;
    int index;
    if (!ds_id_busy[m_bid]) begin
      bench_error($sformatf("downstream B for ID %h with no write outstanding", m_bid));
      return;
    end
    seq = ds_id_seq[m_bid];
    index = slot(seq);
    ds_id_busy[m_bid] = 1'b0;
    bank_outstanding[m_bid[4:3]]--;
    w_ds_b_done[index] = 1'b1;
    w_ds_resp[index] = m_bresp;
    line_last_b_edge[line_of(seq)] = edge_count;
    bank_b_edges[m_bid[4:3]].push_back(edge_count);
  endtask

  task automatic accept_upstream_response();
    int seq;
    int index;
    logic [1:0] expected;
    if (b_order.size() == 0) begin
      bench_error($sformatf("B (id %h) with no write outstanding", s_bid));
      return;
    end
    seq = b_order.pop_front();
    index = slot(seq);
    case (w_kind[index])
      KIND_BARRIER: expected = RESP_OKAY;
      KIND_ILLEGAL: expected = RESP_SLVERR;
      default: begin
        if (!w_ds_b_done[index])
          bench_error($sformatf("B for %s before its downstream B", describe(seq)));
        expected = worse_resp(w_snoop_error[index] ? RESP_SLVERR : RESP_OKAY, w_ds_resp[index]);
      end
    endcase
    if (w_beats_in[index] != w_beats[index])
      bench_error($sformatf("B for %s after %0d of its %0d W beats", describe(seq), w_beats_in[index], w_beats[index]));
    if (s_bid !== w_aw[index].id || s_bresp !== expected)
      bench_error($sformatf("B id %h resp %0d, expected id %h resp %0d for %s (B order is AW order)",
                            s_bid, s_bresp, w_aw[index].id, expected, describe(seq)));
    if (s_bresp == RESP_SLVERR || s_bresp == RESP_DECERR)
      error_responses++;
    outstanding--;
    foreach (live[position])
      if (live[position] == seq) begin
        live.delete(position);
        break;
      end
  endtask

  // ---------------------------------------------------------------------------
  // Reset behaviour at the pins
  // ---------------------------------------------------------------------------
  task automatic check_reset_quiet();
    logic [11:0] levels;
    levels = {s_awready, s_wready, crready, cdready, m_bready, s_bvalid, m_awvalid, m_wvalid, acvalid};
    if (levels !== '0)
      bench_error($sformatf("core in reset: ready or valid not low at the pins (s_awready %b s_wready %b crready %b cdready %b m_bready %b s_bvalid %b m_awvalid %b m_wvalid %b acvalid %b)",
                            s_awready, s_wready, crready, cdready, m_bready, s_bvalid, m_awvalid, m_wvalid, acvalid));
  endtask

  // ---------------------------------------------------------------------------
  // Edge processing
  // ---------------------------------------------------------------------------
  always @(posedge clk) begin
    edge_count++;
    record_stalls();
    for (int port = 0; port < 2; port++)
      dirty_cd_at[port].push_back(-1);
    if (!rst_n) begin
      reset_edges++;
      if (reset_edges >= RESET_SETTLE) begin
        reset_seen = 1'b1;
        check_reset_quiet();
      end
      if (reset_seen && (s_awvalid && s_awready || s_wvalid && s_wready || s_bvalid && s_bready
                         || (acvalid & acready) != 0 || (crvalid & crready) != 0 || (cdvalid & cdready) != 0
                         || m_awvalid && m_awready || m_wvalid && m_wready || m_bvalid && m_bready))
        bench_error("core in reset: a transfer took place at the pins");
      if (peer_rst_n)
        keep_copies();
      else begin
        copies[0].delete();
        copies[1].delete();
      end
      clear_state();
      last_activity_edge = edge_count;
    end else begin
      reset_edges = 0;
      if (reset_seen) begin
        if ($isunknown({s_awready, s_wready, crready, cdready, m_bready}))
          bench_error("a ready output of the bridge is unknown");

        if (s_awvalid || s_wvalid || s_bvalid || acvalid != 0 || crvalid != 0 || cdvalid != 0
            || m_awvalid || m_wvalid || m_bvalid)
          last_activity_edge = edge_count;
        // Fixed downstream fields and W ready hold in every cycle
        if (m_awlen !== 8'd3 || m_awsize !== 3'd4 || m_awburst !== BURST_INCR || m_awlock !== 1'b0)
          bench_error($sformatf("m_awlen %h m_awsize %h m_awburst %h m_awlock %b, expected 3, 4, 1 and 0",
                                m_awlen, m_awsize, m_awburst, m_awlock));
        if (s_wready === 1'b1 && w_owed.size() == 0)
          bench_error("s_wready high while no W beat is owed to an accepted AW");

        // A W beat is judged before the AW of its edge, because the south slice
        // takes beats only for AWs accepted earlier.
        if (s_wvalid && s_wready)
          accept_beat();
        if (s_awvalid && s_awready)
          accept_write();

        // Fills, changes and evictions of the clusters, ahead of the snoops of the edge
        for (int port = 0; port < 2; port++) begin
          if (modify_valid[port])
            change_copy(port, modify_line[port], modify_mask[port], modify_data[port]);
          if (fill_done[port])
            install_copy(port, fill_done_line[port], fill_data[port]);
          if (evict_valid[port] && evict_ready[port])
            evict_copy(port, evict_line[port], evict_data[port], evict_dirty[port]);
        end

        // A CD beat is judged before the CR of its edge, so a beat taken with
        // its CR waits for it as an early beat does.
        for (int port = 0; port < 2; port++) begin
          if (port_enable_shadow[port] == 1'b0)
            port_disabled_edge[port] = edge_count;
          if (cdvalid[port] && data_wait[port].size() == 0 && snoop_wait[port].size() > 0)
            cd_offered[port] = 1'b1;
          if (acvalid[port] && acready[port])
            accept_snoop(port);
          if (cdvalid[port] && cdready[port])
            accept_snoop_data(port);
          if (crvalid[port] && crready[port])
            accept_response(port);
        end

        // Downstream
        if (m_awvalid && !aw_open)
          open_downstream();
        if (m_awvalid && m_awready)
          accept_downstream();
        if (m_wvalid && m_wready)
          accept_downstream_beat();
        if (m_bvalid && m_bready)
          accept_downstream_response();
        if (s_bvalid && s_bready)
          accept_upstream_response();
      end

      // Status window
      if (outstanding < window_min_outstanding)
        window_min_outstanding = outstanding;
      if (outstanding > window_max_outstanding)
        window_max_outstanding = outstanding;
      for (int port = 0; port < 2; port++) begin
        if (port_busy[port] < window_min_port_busy[port])
          window_min_port_busy[port] = port_busy[port];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Channel rules
  // ---------------------------------------------------------------------------
  logic check_enable;
  assign check_enable = rst_n && reset_seen;

  iocb_tb_handshake_check #(.WIDTH($bits(aw_t)), .NAME("s_aw")) u_check_s_aw (
    .clk(clk), .enable(check_enable), .valid(s_awvalid), .ready(s_awready), .payload(s_aw));
  iocb_tb_handshake_check #(.WIDTH(145), .NAME("s_w")) u_check_s_w (
    .clk(clk), .enable(check_enable), .valid(s_wvalid), .ready(s_wready), .payload({s_wdata, s_wstrb, s_wlast}));
  iocb_tb_handshake_check #(.WIDTH(10), .NAME("s_b")) u_check_s_b (
    .clk(clk), .enable(check_enable), .valid(s_bvalid), .ready(s_bready), .payload({s_bid, s_bresp}));
  iocb_tb_handshake_check #(.WIDTH(47), .NAME("snp0_ac")) u_check_ac0 (
    .clk(clk), .enable(check_enable), .valid(acvalid[0]), .ready(acready[0]),
    .payload({acaddr[0], acsnoop[0], acprot[0]}));
  iocb_tb_handshake_check #(.WIDTH(47), .NAME("snp1_ac")) u_check_ac1 (
    .clk(clk), .enable(check_enable), .valid(acvalid[1]), .ready(acready[1]),
    .payload({acaddr[1], acsnoop[1], acprot[1]}));
  iocb_tb_handshake_check #(.WIDTH(5), .NAME("snp0_cr")) u_check_cr0 (
    .clk(clk), .enable(check_enable), .valid(crvalid[0]), .ready(crready[0]), .payload(crresp[0]));
  iocb_tb_handshake_check #(.WIDTH(5), .NAME("snp1_cr")) u_check_cr1 (
    .clk(clk), .enable(check_enable), .valid(crvalid[1]), .ready(crready[1]), .payload(crresp[1]));
  iocb_tb_handshake_check #(.WIDTH(129), .NAME("snp0_cd")) u_check_cd0 (
    .clk(clk), .enable(check_enable), .valid(cdvalid[0]), .ready(cdready[0]), .payload({cddata[0], cdlast[0]}));
  iocb_tb_handshake_check #(.WIDTH(129), .NAME("snp1_cd")) u_check_cd1 (
    .clk(clk), .enable(check_enable), .valid(cdvalid[1]), .ready(cdready[1]), .payload({cddata[1], cdlast[1]}));
  iocb_tb_handshake_check #(.WIDTH(74), .NAME("m_aw")) u_check_m_aw (
    .clk(clk), .enable(check_enable), .valid(m_awvalid), .ready(m_awready),
    .payload({m_awid, m_awaddr, m_awlen, m_awsize, m_awburst, m_awlock, m_awcache, m_awprot, m_awqos, m_awregion}));
  iocb_tb_handshake_check #(.WIDTH(145), .NAME("m_w"), .CHECK_KNOWN(1'b0)) u_check_m_w (
    .clk(clk), .enable(check_enable), .valid(m_wvalid), .ready(m_wready), .payload({m_wdata, m_wstrb, m_wlast}));
  iocb_tb_handshake_check #(.WIDTH(7), .NAME("m_b")) u_check_m_b (
    .clk(clk), .enable(check_enable), .valid(m_bvalid), .ready(m_bready), .payload({m_bid, m_bresp}));

endmodule
