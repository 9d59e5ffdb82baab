// =============================================================================
// iocb_tb_pkg.sv : testbench types, burst arithmetic, error count
// =============================================================================

`timescale 1ns/1ps

package iocb_tb_pkg;

  // ---------------------------------------------------------------------------
  // Encodings
  // ---------------------------------------------------------------------------
  localparam logic [1:0] BURST_FIXED = 2'b00;
  localparam logic [1:0] BURST_INCR  = 2'b01;
  localparam logic [1:0] BURST_WRAP  = 2'b10;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_EXOKAY = 2'b01;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  localparam logic [3:0] SNOOP_CLEAN_INVALID = 4'b1001;
  localparam logic [3:0] SNOOP_MAKE_INVALID  = 4'b1101;

  localparam int CR_DATA_TRANSFER = 0;
  localparam int CR_ERROR         = 1;
  localparam int CR_PASS_DIRTY    = 2;

  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CTRL        = 12'h004;
  localparam logic [11:0] REG_SNOOP_EN    = 12'h008;
  localparam logic [11:0] REG_STATUS      = 12'h00C;
  localparam logic [11:0] REG_CONFIG      = 12'h010;
  localparam logic [11:0] REG_OUTSTANDING = 12'h100;
  localparam logic [11:0] REG_ERRORS      = 12'h104;

  // ID fields. The metal revision is set by metal and vias alone.
  localparam logic [15:0] PART_NUMBER    = 16'h10CB;
  localparam logic [7:0]  MAJOR_REVISION = 8'h01;
  localparam logic [3:0]  METAL_REVISION = 4'h0;
  localparam logic [31:0] ID_VALUE       = {PART_NUMBER, MAJOR_REVISION, 4'h0, METAL_REVISION};

  // Strobe choice of the master, per write
  localparam int STROBE_FULL    = 0;
  localparam int STROBE_PARTIAL = 1;
  localparam int STROBE_SPARSE  = 2;

  // W start of the master relative to its AW
  localparam int W_AFTER_AW = 0;
  localparam int W_WITH_AW  = 1;
  localparam int W_AHEAD    = 2;

  typedef enum logic [1:0] {
    KIND_UNIQUE,
    KIND_LINE_UNIQUE,
    KIND_BARRIER,
    KIND_ILLEGAL
  } kind_t;

  typedef struct packed {
    logic [7:0]  id;
    logic [39:0] addr;
    logic [7:0]  len;
    logic [2:0]  size;
    logic [1:0]  burst;
    logic        lock;
    logic [3:0]  cache;
    logic [2:0]  prot;
    logic [3:0]  qos;
    logic [3:0]  region;
    logic [2:0]  snoop;
    logic [1:0]  domain;
    logic [1:0]  bar;
  } aw_t;

  typedef struct packed {
    aw_t        aw;
    logic [1:0] strobe_mode;
    logic [1:0] w_mode;
  } write_request_t;

  // ---------------------------------------------------------------------------
  // Error count shared by every checker
  // ---------------------------------------------------------------------------
  int error_count = 0;

  function automatic void bench_error(string message);
    error_count++;
    $error("%s", message);
  endfunction

  // ---------------------------------------------------------------------------
  // Directed responses by address
  // ---------------------------------------------------------------------------
  // Lines with addr[39:36] = 4'hD carry their own responses: addr[35] and
  // addr[34] ask snoop port 0 and 1 for Error, addr[33:32] is the system
  // cache's BRESP.
  function automatic logic directed_snoop_error(logic [39:0] addr, int port);
    if (addr[39:36] != 4'hD)
      return 1'b0;
    return port == 0 ? addr[35] : addr[34];
  endfunction

  function automatic logic [1:0] directed_downstream_resp(logic [39:0] addr);
    if (addr[39:36] != 4'hD)
      return RESP_OKAY;
    return addr[33:32] == RESP_EXOKAY ? RESP_OKAY : addr[33:32];
  endfunction

  // A line may be dirty in one cluster only
  function automatic int dirty_owner(logic [39:0] addr);
    return (addr[8] ^ addr[11]) ? 1 : 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Burst arithmetic
  // ---------------------------------------------------------------------------
  function automatic logic [1:0] worse_resp(logic [1:0] first, logic [1:0] second);
    if (first == RESP_DECERR || second == RESP_DECERR)
      return RESP_DECERR;
    if (first == RESP_SLVERR || second == RESP_SLVERR)
      return RESP_SLVERR;
    return RESP_OKAY;
  endfunction

  function automatic int beat_count(aw_t aw);
    if (aw.bar[0])
      return 0;
    return int'(aw.len) + 1;
  endfunction

  function automatic logic [39:0] beat_address(aw_t aw, int beat);
    logic [39:0] bytes;
    logic [39:0] aligned;
    logic [39:0] container;
    logic [39:0] lower;
    logic [39:0] address;
    bytes = 40'd1 << aw.size;
    aligned = aw.addr & ~(bytes - 1);
    if (aw.burst == BURST_FIXED)
      return aw.addr;
    if (beat == 0)
      return aw.addr;
    if (aw.burst == BURST_WRAP) begin
      container = bytes * (40'(aw.len) + 1);
      lower = (aw.addr / container) * container;
      address = aw.addr + 40'(beat) * bytes;
      if (address >= lower + container)
        address = address - container;
      return address;
    end
    return aligned + 40'(beat) * bytes;
  endfunction

  // Byte lanes that carry data in one beat
  function automatic logic [15:0] beat_lanes(aw_t aw, int beat);
    logic [39:0] address;
    logic [39:0] bytes;
    logic [39:0] aligned;
    int first;
    int last;
    logic [15:0] lanes;
    if (aw.size > 4)
      return 16'hFFFF;
    address = beat_address(aw, beat);
    bytes = 40'd1 << aw.size;
    aligned = address & ~(bytes - 1);
    first = int'(address[3:0]);
    last = int'(aligned[3:0]) + int'(bytes) - 1;
    lanes = '0;
    for (int lane = 0; lane < 16; lane++)
      if (lane >= first && lane <= last)
        lanes[lane] = 1'b1;
    return lanes;
  endfunction

  function automatic kind_t classify(aw_t aw);
    logic [39:0] bytes;
    logic [39:0] aligned;
    logic [39:0] last;
    if (aw.bar[0])
      return KIND_BARRIER;
    if (aw.bar != 2'b00)
      return KIND_ILLEGAL;
    if (aw.domain != 2'b01 && aw.domain != 2'b10)
      return KIND_ILLEGAL;
    if (aw.snoop != 3'b000 && aw.snoop != 3'b001)
      return KIND_ILLEGAL;
    if (aw.burst != BURST_INCR && aw.burst != BURST_WRAP)
      return KIND_ILLEGAL;
    if (aw.len > 15 || aw.size > 4)
      return KIND_ILLEGAL;
    bytes = 40'd1 << aw.size;
    if (aw.burst == BURST_INCR) begin
      aligned = aw.addr & ~(bytes - 1);
      last = aligned + (40'(aw.len) + 1) * bytes - 1;
      if (last[39:6] != aw.addr[39:6])
        return KIND_ILLEGAL;
    end else begin
      if (aw.len != 1 && aw.len != 3 && aw.len != 7 && aw.len != 15)
        return KIND_ILLEGAL;
      if (bytes * (40'(aw.len) + 1) > 64)
        return KIND_ILLEGAL;
      if ((aw.addr & (bytes - 1)) != 0)
        return KIND_ILLEGAL;
    end
    if (aw.snoop == 3'b001) begin
      if (aw.len != 3 || aw.size != 4 || aw.addr[5:0] != 6'd0)
        return KIND_ILLEGAL;
      return KIND_LINE_UNIQUE;
    end
    return KIND_UNIQUE;
  endfunction

  // ---------------------------------------------------------------------------
  // Request builders
  // ---------------------------------------------------------------------------
  function automatic aw_t make_aw(logic [7:0] id, logic [39:0] addr, logic [7:0] len,
                                  logic [2:0] size, logic [1:0] burst, logic [2:0] snoop);
    aw_t aw;
    aw = '0;
    aw.id = id;
    aw.addr = addr;
    aw.len = len;
    aw.size = size;
    aw.burst = burst;
    aw.snoop = snoop;
    aw.domain = 2'b10;
    aw.cache = 4'b0011;
    return aw;
  endfunction

  function automatic aw_t make_barrier(logic [7:0] id, logic [1:0] bar);
    aw_t aw;
    aw = make_aw(id, 40'd0, 8'd0, 3'd4, BURST_INCR, 3'b000);
    aw.bar = bar;
    return aw;
  endfunction

endpackage
