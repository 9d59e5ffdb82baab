// =============================================================================
// iocb_tb_ace_master.sv : ACE-Lite write master model
// =============================================================================

`timescale 1ns/1ps

module iocb_tb_ace_master
  import iocb_tb_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,

  output logic         s_awvalid,
  input  logic         s_awready,
  output aw_t          s_aw,

  output logic         s_wvalid,
  input  logic         s_wready,
  output logic [127:0] s_wdata,
  output logic [15:0]  s_wstrb,
  output logic         s_wlast,

  input  logic         s_bvalid,
  output logic         s_bready,
  input  logic [7:0]   s_bid,
  input  logic [1:0]   s_bresp
);

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------
  int aw_gap_percent = 0;
  int w_gap_percent  = 0;
  int bready_percent = 100;
  logic [31:0] random_state = 32'h1234_5678;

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
  // Request queues
  // ---------------------------------------------------------------------------
  write_request_t aw_queue[$];
  write_request_t w_queue[$];
  int             w_serial[$];
  int             pushed;
  int             aw_presented;
  int             aw_accepted;
  int             beat;
  int             w_beats_sent;

  // A write pushed in the time step of a rising clk edge is taken at that
  // edge or the next, as the simulator happens to order the processes.
  // Whichever of the push and the edge comes second reports it.
  realtime        push_time = -1.0;
  realtime        edge_time = -2.0;

  initial begin
    pushed = 0;
    aw_presented = 0;
    aw_accepted = 0;
    beat = 0;
    w_beats_sent = 0;
  end

  task automatic push(input aw_t aw, input int strobe_mode, input int w_mode);
    write_request_t request;
    push_time = $realtime;
    if (push_time == edge_time)
      bench_error($sformatf("testbench: write %h pushed at a rising edge of clk", aw.addr));
    request.aw = aw;
    request.strobe_mode = 2'(strobe_mode);
    request.w_mode = 2'(w_mode);
    aw_queue.push_back(request);
    if (beat_count(aw) > 0) begin
      w_queue.push_back(request);
      w_serial.push_back(pushed);
    end
    pushed++;
  endtask

  function automatic logic idle();
    return aw_queue.size() == 0 && w_queue.size() == 0 && !s_awvalid && !s_wvalid;
  endfunction

  function automatic int pending();
    return aw_queue.size() + (s_awvalid ? 1 : 0);
  endfunction

  // ---------------------------------------------------------------------------
  // Beat contents
  // ---------------------------------------------------------------------------
  function automatic logic [15:0] make_strobe(write_request_t request, int index);
    logic [15:0] lanes;
    logic [31:0] mask;
    lanes = beat_lanes(request.aw, index);
    case (int'(request.strobe_mode))
      STROBE_FULL:    return lanes;
      STROBE_PARTIAL: begin
        if (chance(25))
          return lanes;
        mask = random32();
        return lanes & 16'(mask | random32());
      end
      default:        return lanes & 16'(random32() & random32() & random32());
    endcase
  endfunction

  function automatic logic w_allowed(write_request_t request, int serial);
    case (int'(request.w_mode))
      W_AHEAD:   return 1'b1;
      W_WITH_AW: return aw_presented > serial;
      default:   return aw_accepted > serial;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Channels
  // ---------------------------------------------------------------------------
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      s_awvalid <= 1'b0;
      s_aw <= '0;
      s_wvalid <= 1'b0;
      s_wdata <= '0;
      s_wstrb <= '0;
      s_wlast <= 1'b0;
      s_bready <= 1'b0;
      aw_queue.delete();
      w_queue.delete();
      w_serial.delete();
      pushed = 0;
      aw_presented = 0;
      aw_accepted = 0;
      beat = 0;
    end else begin
      logic         aw_busy;
      logic         w_busy;
      logic [127:0] data;

      edge_time = $realtime;
      if (push_time == edge_time)
        bench_error("testbench: a write was pushed at this rising edge of clk");

      // AW
      aw_busy = s_awvalid;
      if (s_awvalid && s_awready) begin
        aw_accepted++;
        aw_busy = 1'b0;
      end
      if (!aw_busy) begin
        if (aw_queue.size() > 0 && !chance(aw_gap_percent)) begin
          s_awvalid <= 1'b1;
          s_aw <= aw_queue[0].aw;
          void'(aw_queue.pop_front());
          aw_presented++;
        end else begin
          s_awvalid <= 1'b0;
        end
      end

      // W
      w_busy = s_wvalid;
      if (s_wvalid && s_wready) begin
        w_busy = 1'b0;
        w_beats_sent++;
        beat++;
        if (beat == beat_count(w_queue[0].aw)) begin
          void'(w_queue.pop_front());
          void'(w_serial.pop_front());
          beat = 0;
        end
      end
      if (!w_busy) begin
        if (w_queue.size() > 0 && w_allowed(w_queue[0], w_serial[0]) && !chance(w_gap_percent)) begin
          for (int word = 3; word >= 0; word--)
            data[32*word +: 32] = random32();
          s_wvalid <= 1'b1;
          s_wdata <= data;
          s_wstrb <= make_strobe(w_queue[0], beat);
          s_wlast <= beat == beat_count(w_queue[0].aw) - 1;
        end else begin
          s_wvalid <= 1'b0;
        end
      end

      // B
      s_bready <= chance(bready_percent);
    end
  end

endmodule
