// =============================================================================
// iocb_tb_system_cache.sv : AXI4 write slave with memory image
// =============================================================================

`timescale 1ns/1ps

module iocb_tb_system_cache
  import iocb_tb_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,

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
  output logic [1:0]   m_bresp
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

  initial begin
    current = '0;
    beat = 0;
    edge_count = 0;
    selected = -1;
    writes = 0;
    responses = 0;
  end

  function automatic logic idle();
    return address_queue.size() == 0 && line_queue.size() == 0 && response_list.size() == 0 && !m_bvalid;
  endfunction

  task automatic complete(input address_t address, input line_t line);
    logic [511:0] image;
    response_t    response;
    logic [1:0]   resp;

    image = memory.exists(address.addr[39:6]) ? memory[address.addr[39:6]] : '0;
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
    end
  end

endmodule
