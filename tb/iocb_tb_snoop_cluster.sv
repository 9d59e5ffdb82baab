// =============================================================================
// iocb_tb_snoop_cluster.sv : CPU cluster answering ACE snoops
// =============================================================================

`timescale 1ns/1ps

module iocb_tb_snoop_cluster
  import iocb_tb_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         reset_n,

  input  logic         acvalid,
  output logic         acready,
  input  logic [39:0]  acaddr,
  input  logic [3:0]   acsnoop,
  input  logic [2:0]   acprot,

  output logic         crvalid,
  input  logic         crready,
  output logic [4:0]   crresp,

  output logic         cdvalid,
  input  logic         cdready,
  output logic [127:0] cddata,
  output logic         cdlast
);

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------
  int   round_trip           = 40;
  int   round_trip_jitter    = 0;
  int   acready_percent      = 100;
  int   dirty_percent        = 30;
  int   clean_data_percent   = 10;
  int   error_percent        = 0;
  int   cd_before_cr_percent = 20;
  int   cd_gap_percent       = 0;
  logic hold_cr              = 1'b0;
  logic powered_down         = 1'b0;
  logic [31:0] random_state  = 32'h0BAD_5EED;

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
  // Snoops in flight
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [31:0] serial;
    logic [31:0] due;
    logic [4:0]  resp;
  } response_t;

  typedef struct packed {
    logic [31:0]  serial;
    logic [31:0]  due;
    logic [511:0] data;
  } data_t;

  response_t response_queue[$];
  data_t     data_queue[$];
  int        edge_count;
  int        snoops;
  int        responses;
  int        last_due;
  int        data_beat;
  int        data_ahead_count;

  initial begin
    edge_count = 0;
    snoops = 0;
    responses = 0;
    last_due = 0;
    data_beat = 0;
    data_ahead_count = 0;
  end

  function automatic logic idle();
    return response_queue.size() == 0 && data_queue.size() == 0 && !crvalid && !cdvalid;
  endfunction

  task automatic answer(input logic [39:0] addr, input logic [3:0] snoop);
    response_t response;
    data_t     data;
    int        due;
    logic [4:0] resp;

    resp = {2'(random32()), 3'b000};
    if (directed_snoop_error(addr, PORT) || chance(error_percent)) begin
      resp[CR_ERROR] = 1'b1;
    end else if (snoop == SNOOP_CLEAN_INVALID && dirty_owner(addr) == PORT && chance(dirty_percent)) begin
      resp[CR_DATA_TRANSFER] = 1'b1;
      resp[CR_PASS_DIRTY] = 1'b1;
    end else if (chance(clean_data_percent)) begin
      resp[CR_DATA_TRANSFER] = 1'b1;
    end

    due = edge_count + round_trip;
    if (round_trip_jitter > 0)
      due += int'(random32() % 32'(round_trip_jitter + 1));
    if (due <= last_due)
      due = last_due + 1;
    last_due = due;

    response.serial = 32'(snoops);
    response.due = 32'(due);
    response.resp = resp;
    response_queue.push_back(response);

    if (resp[CR_DATA_TRANSFER]) begin
      data.serial = 32'(snoops);
      if (chance(cd_before_cr_percent))
        data.due = 32'(due - 1 - int'(random32() % 6));
      else
        data.due = 32'(due + int'(random32() % 3));
      for (int word = 0; word < 16; word++)
        data.data[32*word +: 32] = random32();
      data_queue.push_back(data);
    end
    snoops++;
  endtask

  // ---------------------------------------------------------------------------
  // Channels
  // ---------------------------------------------------------------------------
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      acready <= 1'b0;
      crvalid <= 1'b0;
      crresp <= '0;
      cdvalid <= 1'b0;
      cddata <= '0;
      cdlast <= 1'b0;
      response_queue.delete();
      data_queue.delete();
      snoops = 0;
      responses = 0;
      last_due = 0;
      data_beat = 0;
    end else begin
      edge_count++;
      if (powered_down) begin
        if (acvalid)
          bench_error($sformatf("snoop port %0d: AC %h sent to a powered-down cluster", PORT, acaddr));
        acready <= 1'b0;
        crvalid <= 1'b0;
        cdvalid <= 1'b0;
      end else begin

        // AC
        if (acvalid && acready)
          answer(acaddr, acsnoop);
        acready <= chance(acready_percent);

        // CR
        if (crvalid && crready) begin
          void'(response_queue.pop_front());
          responses++;
        end
        if (!(crvalid && !crready)) begin
          if (response_queue.size() > 0 && !hold_cr && int'(response_queue[0].due) <= edge_count + 1) begin
            crvalid <= 1'b1;
            crresp <= response_queue[0].resp;
          end else begin
            crvalid <= 1'b0;
          end
        end

        // CD
        if (cdvalid && cdready) begin
          data_beat++;
          if (data_beat == 4) begin
            void'(data_queue.pop_front());
            data_beat = 0;
          end
        end
        if (!(cdvalid && !cdready)) begin
          if (data_queue.size() > 0 && int'(data_queue[0].due) <= edge_count + 1 && !chance(cd_gap_percent)) begin
            if (data_beat == 0 && int'(data_queue[0].serial) >= responses)
              data_ahead_count++;
            cdvalid <= 1'b1;
            cddata <= data_queue[0].data[128*data_beat +: 128];
            cdlast <= data_beat == 3;
          end else begin
            cdvalid <= 1'b0;
          end
        end
      end
    end
  end

endmodule
