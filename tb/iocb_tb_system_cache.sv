// =============================================================================
// iocb_tb_system_cache.sv : system cache with memory image and fill hold
// =============================================================================

`timescale 1ns/1ps

module iocb_tb_system_cache
  import iocb_tb_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         core_rst_n,
  input  logic [1:0]   port_enable,

  input  logic         s_awvalid,
  input  logic         s_awready,
  input  aw_t          s_aw,

  input  logic         m_awvalid,
  output logic         m_awready,
  input  logic [4:0]   m_awid,
  input  logic [39:0]  m_awaddr,

  input  logic         m_wvalid,
  output logic         m_wready,
  input  logic [127:0] m_wdata,
  input  logic [15:0]  m_wstrb,
  input  logic         m_wlast,

  output logic         m_bvalid,
  input  logic         m_bready,
  output logic [4:0]   m_bid,
  output logic [1:0]   m_bresp,

  input  logic [1:0]        acvalid,
  input  logic [1:0]        acready,
  input  logic [1:0][39:0]  acaddr,

  input  logic [1:0]        fill_valid,
  input  logic [1:0][33:0]  fill_line,
  output logic [1:0]        fill_done,
  output logic [1:0][33:0]  fill_done_line,
  output logic [1:0][511:0] fill_data,

  input  logic [1:0]        evict_valid,
  output logic [1:0]        evict_ready,
  input  logic [1:0][33:0]  evict_line,
  input  logic [1:0][511:0] evict_data,
  input  logic [1:0]        evict_dirty
);

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------
  int awready_percent = 100;
  int wready_percent  = 100;
  int latency         = 64;
  int latency_jitter  = 0;
  int slverr_percent  = 0;
  int decerr_percent  = 0;
  int fill_latency    = 6;
  int fill_jitter     = 10;
  logic [31:0] random_state = 32'hCAFE_F00D;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic chance(int percent);
    return (random32() % 100) < percent;
  endfunction

  logic [31:0] fill_state = 32'h0F11_CAFE;

  function automatic logic [31:0] fill_random32();
    fill_state ^= fill_state << 13;
    fill_state ^= fill_state >> 17;
    fill_state ^= fill_state << 5;
    return fill_state;
  endfunction

  // ---------------------------------------------------------------------------
  // Memory and transactions
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [4:0]  id;
    logic [39:0] addr;
  } address_t;

  typedef struct packed {
    logic [511:0] data;
    logic [63:0]  strobe;
  } line_t;

  typedef struct packed {
    logic [4:0]  id;
    logic [1:0]  resp;
    logic [31:0] due;
    logic [33:0] line;
  } response_t;

  logic [511:0] memory [logic [33:0]];
  address_t     address_queue[$];
  line_t        line_queue[$];
  response_t    response_list[$];
  line_t        current;
  int           beat;
  int           edge_count;
  int           selected;
  int           writes;
  int           responses;
  logic [33:0]  held_lines[$];

  // Fill hold of the interconnect. Every write of the bridge is followed
  // from its AW at the ACE-Lite pins to its downstream B, and a line is
  // inside its window while one of its writes has had an AC and no B.
  typedef struct packed {
    logic [33:0] line;
    logic [31:0] accepted;
    logic [1:0]  snooped;
    logic        downstream;
    logic [4:0]  id;
  } tracked_t;

  typedef struct packed {
    logic [33:0] line;
    logic [31:0] due;
    logic [31:0] asked;
    logic        held;
  } fill_t;

  tracked_t     tracked[$];
  int           port_disabled_edge[2];
  fill_t        fill_queue[2][$];
  int           fills;
  int           fills_held;
  int           fill_hold_worst;
  int           evictions;

  initial begin
    current = '0;
    beat = 0;
    edge_count = 0;
    selected = -1;
    writes = 0;
    responses = 0;
    fills = 0;
    fills_held = 0;
    fill_hold_worst = 0;
    evictions = 0;
    port_disabled_edge[0] = -1;
    port_disabled_edge[1] = -1;
  end

  function automatic logic idle();
    return address_queue.size() == 0 && line_queue.size() == 0 && response_list.size() == 0 && !m_bvalid
           && fill_queue[0].size() == 0 && fill_queue[1].size() == 0 && fill_done == 2'b00;
  endfunction

  function automatic logic in_window(logic [33:0] line);
    foreach (tracked[index])
      if (tracked[index].line == line && tracked[index].snooped != 2'b00)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic line_busy(logic [33:0] line);
    foreach (tracked[index])
      if (tracked[index].line == line)
        return 1'b1;
    return 1'b0;
  endfunction

  // ---------------------------------------------------------------------------
  // Writes of the bridge
  // ---------------------------------------------------------------------------
  function automatic void track_write();
    tracked_t write;
    kind_t    kind;
    kind = classify(s_aw);
    if (kind != KIND_UNIQUE && kind != KIND_LINE_UNIQUE)
      return;
    write.line = s_aw.addr[39:6];
    write.accepted = 32'(edge_count);
    write.snooped = 2'b00;
    write.downstream = 1'b0;
    write.id = '0;
    tracked.push_back(write);
  endfunction

  // The snoops of one port reach the writes of a line in their order, but a
  // write may skip a port that was disabled during its life. Such a write
  // is passed over while a later write of the line still waits on the port,
  // and otherwise the oldest waiting write takes the AC.
  function automatic void track_snoop(int port, logic [33:0] line);
    int oldest;
    oldest = -1;
    foreach (tracked[index])
      if (tracked[index].line == line && !tracked[index].downstream && !tracked[index].snooped[port]) begin
        if (oldest < 0)
          oldest = index;
        if (port_disabled_edge[port] < int'(tracked[index].accepted)) begin
          tracked[index].snooped[port] = 1'b1;
          return;
        end
      end
    if (oldest >= 0)
      tracked[oldest].snooped[port] = 1'b1;
  endfunction

  // The bridge sends the writes of a line downstream in their order
  function automatic void track_downstream(logic [4:0] id, logic [33:0] line);
    foreach (tracked[index])
      if (tracked[index].line == line && !tracked[index].downstream) begin
        tracked[index].downstream = 1'b1;
        tracked[index].id = id;
        return;
      end
  endfunction

  function automatic void track_response(logic [4:0] id);
    foreach (tracked[index])
      if (tracked[index].downstream && tracked[index].id == id) begin
        tracked.delete(index);
        return;
      end
  endfunction

  // A line never written reads as zero. The key is tested apart, because a
  // read of a missing key can add it with a random start value.
  function automatic logic [511:0] line_data(logic [33:0] line);
    if (memory.exists(line))
      return memory[line];
    return '0;
  endfunction

  task automatic complete(input address_t address, input line_t line);
    logic [511:0] image;
    response_t    response;
    logic [1:0]   resp;

    image = line_data(address.addr[39:6]);
    for (int index = 0; index < 64; index++)
      if (line.strobe[index])
        image[8*index +: 8] = line.data[8*index +: 8];
    memory[address.addr[39:6]] = image;

    resp = directed_downstream_resp(address.addr);
    if (resp == RESP_OKAY && chance(slverr_percent))
      resp = RESP_SLVERR;
    if (resp == RESP_OKAY && chance(decerr_percent))
      resp = RESP_DECERR;
    response.id = address.id;
    response.resp = resp;
    response.line = address.addr[39:6];
    response.due = 32'(edge_count + latency);
    if (latency_jitter > 0)
      response.due += random32() % 32'(latency_jitter + 1);
    response_list.push_back(response);
    writes++;
  endtask

  function automatic logic held(logic [33:0] line);
    foreach (held_lines[index])
      if (held_lines[index] == line)
        return 1'b1;
    return 1'b0;
  endfunction

  // A random due response whose ID has no older response waiting, and whose line is not held
  function automatic int pick_response();
    int candidates[$];
    logic seen;
    for (int index = 0; index < response_list.size(); index++) begin
      seen = held(response_list[index].line);
      for (int older = 0; older < index; older++)
        if (response_list[older].id == response_list[index].id)
          seen = 1'b1;
      if (!seen && int'(response_list[index].due) <= edge_count + 1)
        candidates.push_back(index);
    end
    if (candidates.size() == 0)
      return -1;
    return candidates[random32() % candidates.size()];
  endfunction

  // ---------------------------------------------------------------------------
  // Channels
  // ---------------------------------------------------------------------------
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      m_awready <= 1'b0;
      m_wready <= 1'b0;
      m_bvalid <= 1'b0;
      m_bid <= '0;
      m_bresp <= '0;
      address_queue.delete();
      line_queue.delete();
      response_list.delete();
      current = '0;
      beat = 0;
      selected = -1;
      fill_done <= '0;
      fill_done_line <= '0;
      fill_data <= '0;
      for (int port = 0; port < 2; port++)
        fill_queue[port].delete();
      tracked.delete();
      evict_ready <= '0;
    end else begin
      address_t address;
      edge_count++;

      // AW and W
      if (m_awvalid && m_awready) begin
        address.id = m_awid;
        address.addr = m_awaddr;
        address_queue.push_back(address);
      end
      if (m_wvalid && m_wready) begin
        current.data[128*beat +: 128] = m_wdata;
        current.strobe[16*beat +: 16] = m_wstrb;
        beat++;
        if (m_wlast || beat == 4) begin
          line_queue.push_back(current);
          current = '0;
          beat = 0;
        end
      end
      while (address_queue.size() > 0 && line_queue.size() > 0)
        complete(address_queue.pop_front(), line_queue.pop_front());
      m_awready <= chance(awready_percent);
      m_wready <= chance(wready_percent);

      // B
      if (m_bvalid && m_bready) begin
        response_list.delete(selected);
        selected = -1;
        responses++;
      end
      if (selected < 0) begin
        selected = pick_response();
        if (selected >= 0) begin
          m_bvalid <= 1'b1;
          m_bid <= response_list[selected].id;
          m_bresp <= response_list[selected].resp;
        end else begin
          m_bvalid <= 1'b0;
        end
      end

      // Writes followed for the window. A core reset alone loses every write
      // in flight, and none of them will have its B.
      if (!core_rst_n)
        tracked.delete();
      for (int port = 0; port < 2; port++)
        if (!port_enable[port])
          port_disabled_edge[port] = edge_count;
      if (s_awvalid && s_awready)
        track_write();
      for (int port = 0; port < 2; port++)
        if (acvalid[port] && acready[port])
          track_snoop(port, acaddr[port][39:6]);
      if (m_awvalid && m_awready)
        track_downstream(m_awid, m_awaddr[39:6]);
      if (m_bvalid && m_bready)
        track_response(m_bid);

      // Evictions of the clusters, taken while no write of their line is
      // open. Ready is given one edge after the line is offered, and never
      // in the edge after a handshake, so that it always belongs to the
      // offered line.
      for (int port = 0; port < 2; port++) begin
        if (evict_valid[port] && evict_ready[port] && evict_dirty[port]) begin
          memory[evict_line[port]] = evict_data[port];
          evictions++;
        end
        evict_ready[port] <= evict_valid[port] && !evict_ready[port] && !line_busy(evict_line[port]);
      end

      // Fills. A window opens at the AC handshake and closes at the B of
      // this edge, and a fill leaves only while its line is outside it.
      for (int port = 0; port < 2; port++) begin
        fill_t fill;
        int    chosen;
        if (fill_valid[port]) begin
          fill.line = fill_line[port];
          fill.asked = 32'(edge_count);
          fill.due = 32'(edge_count + fill_latency) + fill_random32() % 32'(fill_jitter + 1);
          fill.held = 1'b0;
          fill_queue[port].push_back(fill);
        end
        chosen = -1;
        for (int index = 0; index < fill_queue[port].size() && chosen < 0; index++)
          if (int'(fill_queue[port][index].due) <= edge_count) begin
            if (in_window(fill_queue[port][index].line)) begin
              fill_queue[port][index].due = 32'(edge_count + 1);
              fill_queue[port][index].held = 1'b1;
            end else
              chosen = index;
          end
        fill_done[port] <= chosen >= 0;
        if (chosen >= 0) begin
          fill = fill_queue[port][chosen];
          fill_done_line[port] <= fill.line;
          fill_data[port] <= line_data(fill.line);
          fills++;
          if (fill.held) begin
            fills_held++;
            if (edge_count - int'(fill.asked) > fill_hold_worst)
              fill_hold_worst = edge_count - int'(fill.asked);
          end
          fill_queue[port].delete(chosen);
        end
      end
    end
  end

endmodule
