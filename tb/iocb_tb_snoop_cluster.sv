// =============================================================================
// iocb_tb_snoop_cluster.sv : CPU cluster answering snoops, with refills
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
  output logic         cdlast,

  output logic         fill_valid,
  output logic [33:0]  fill_line,
  input  logic         fill_done,
  input  logic [33:0]  fill_done_line,
  input  logic [511:0] fill_data,

  output logic         modify_valid,
  output logic [33:0]  modify_line,
  output logic [63:0]  modify_mask,
  output logic [511:0] modify_data,

  output logic         evict_valid,
  input  logic         evict_ready,
  output logic [33:0]  evict_line,
  output logic [511:0] evict_data,
  output logic         evict_dirty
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

  // Refills
  int   refill_percent       = 0;
  int   refill_delay         = 40;
  int   modify_percent       = 60;
  int   modify_delay         = 30;
  logic [31:0] refill_state  = 32'h0F11_0F11;

  // Write-back of changed lines, and the clean and invalidate of a power-down
  logic allocate             = 1'b1;
  logic write_back           = 1'b0;
  logic invalidate           = 1'b0;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic chance(int percent);
    return (random32() % 100) < percent;
  endfunction

  // Refill choices draw from a stream of their own, so that the snoop
  // answers of a seed stay the same with refills on.
  function automatic logic [31:0] refill_random32();
    refill_state ^= refill_state << 13;
    refill_state ^= refill_state >> 17;
    refill_state ^= refill_state << 5;
    return refill_state;
  endfunction

  function automatic logic refill_chance(int percent);
    return (refill_random32() % 100) < percent;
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

  typedef struct packed {
    logic [33:0] line;
    logic [31:0] due;
  } plan_t;

  response_t response_queue[$];
  data_t     data_queue[$];

  // Lines held after a fill, and fills and changes still to come
  logic [511:0] copy_data [logic [33:0]];
  logic         copy_dirty[logic [33:0]];
  logic         fill_waiting[logic [33:0]];
  plan_t        fill_plan[$];
  plan_t        modify_plan[$];
  int           modified_lines;
  int           dirty_from_copy;
  int           evicted_lines;
  int           dropped_lines;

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
    modified_lines = 0;
    dirty_from_copy = 0;
    evicted_lines = 0;
    dropped_lines = 0;
  end

  function automatic logic idle();
    return response_queue.size() == 0 && data_queue.size() == 0 && !crvalid && !cdvalid
           && fill_plan.size() == 0 && fill_waiting.size() == 0 && modify_plan.size() == 0 && !fill_valid
           && !evict_valid;
  endfunction

  function automatic logic empty();
    return copy_data.size() == 0 && fill_waiting.size() == 0 && fill_plan.size() == 0 && !fill_valid && !evict_valid;
  endfunction

  function automatic int changed_lines();
    int count;
    count = 0;
    foreach (copy_dirty[line])
      if (copy_dirty[line])
        count++;
    return count;
  endfunction

  function automatic logic [33:0] next_eviction(output logic found);
    found = 1'b0;
    foreach (copy_data[line])
      if (copy_dirty[line] || invalidate) begin
        found = 1'b1;
        return line;
      end
    return '0;
  endfunction

  function automatic logic holds(logic [39:0] addr);
    return copy_data.exists(addr[39:6]);
  endfunction

  // Fill of a line at the next edge
  function automatic void request_fill(logic [39:0] addr);
    plan_t plan;
    plan.line = addr[39:6];
    plan.due = 32'(edge_count);
    fill_plan.push_back(plan);
  endfunction

  function automatic void plan_refill(logic [33:0] line);
    plan_t plan;
    if (refill_percent == 0 || !allocate || !refill_chance(refill_percent))
      return;
    plan.line = line;
    plan.due = 32'(edge_count) + refill_random32() % 32'(refill_delay + 1);
    fill_plan.push_back(plan);
  endfunction

  // The cluster installs a filled line and, if it may hold the line dirty,
  // later changes some of its bytes.
  function automatic void install(logic [33:0] line, logic [511:0] data);
    plan_t plan;
    copy_data[line] = data;
    copy_dirty[line] = 1'b0;
    fill_waiting.delete(line);
    if (dirty_owner({line, 6'd0}) == PORT && allocate && refill_chance(modify_percent)) begin
      plan.line = line;
      plan.due = 32'(edge_count) + 1 + refill_random32() % 32'(modify_delay + 1);
      modify_plan.push_back(plan);
    end
  endfunction

  // The upper word is drawn first
  function automatic logic [63:0] refill_random64();
    logic [63:0] value;
    value[63:32] = refill_random32();
    value[31:0] = refill_random32();
    return value;
  endfunction

  function automatic logic [63:0] modify_choice();
    logic [63:0] mask;
    case (refill_random32() % 4)
      0:       return refill_random64();
      1:       begin
        mask = refill_random64();
        return mask & refill_random64();
      end
      2:       return 64'hFFFF << (16 * (refill_random32() % 4));
      default: return 64'd1 << (refill_random32() % 64);
    endcase
  endfunction

  function automatic int due_index(ref plan_t plans[$]);
    foreach (plans[index])
      if (int'(plans[index].due) <= edge_count)
        return index;
    return -1;
  endfunction

  task automatic answer(input logic [39:0] addr, input logic [3:0] snoop);
    response_t response;
    data_t     data;
    int        due;
    logic [4:0] resp;
    logic       legacy_transfer;
    logic       held;
    logic       pass_copy;
    logic       data_early;
    int         data_offset;

    resp = {2'(random32()), 3'b000};
    if (directed_snoop_error(addr, PORT) || chance(error_percent)) begin
      resp[CR_ERROR] = 1'b1;
    end else if (snoop == SNOOP_CLEAN_INVALID && dirty_owner(addr) == PORT && chance(dirty_percent)) begin
      resp[CR_DATA_TRANSFER] = 1'b1;
      resp[CR_PASS_DIRTY] = 1'b1;
    end else if (chance(clean_data_percent)) begin
      resp[CR_DATA_TRANSFER] = 1'b1;
    end

    // A held line answers from its copy, with dirty data on CleanInvalid only
    legacy_transfer = resp[CR_DATA_TRANSFER];
    held = copy_data.exists(addr[39:6]);
    pass_copy = 1'b0;
    if (held) begin
      pass_copy = copy_dirty[addr[39:6]] && snoop == SNOOP_CLEAN_INVALID;
      resp[CR_PASS_DIRTY] = 1'b0;
    end
    if (pass_copy) begin
      resp = {resp[4:3], 3'b101};
      dirty_from_copy++;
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

    if (legacy_transfer) begin
      data.serial = 32'(snoops);
      data_early = chance(cd_before_cr_percent);
      data_offset = int'(random32() % (data_early ? 6 : 3));
      data.due = data_early ? 32'(due - 1 - data_offset) : 32'(due + data_offset);
      for (int word = 0; word < 16; word++)
        data.data[32*word +: 32] = random32();
      if (held)
        data.data = copy_data[addr[39:6]];
      data_queue.push_back(data);
    end else if (pass_copy) begin
      data.serial = 32'(snoops);
      data.due = 32'(due + int'(refill_random32() % 3));
      data.data = copy_data[addr[39:6]];
      data_queue.push_back(data);
    end
    snoops++;

    // The snoop takes the line away, and the cluster may read it back
    if (held) begin
      copy_data.delete(addr[39:6]);
      copy_dirty.delete(addr[39:6]);
    end
    if (!fill_waiting.exists(addr[39:6]))
      plan_refill(addr[39:6]);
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
      fill_valid <= 1'b0;
      fill_line <= '0;
      modify_valid <= 1'b0;
      modify_line <= '0;
      modify_mask <= '0;
      modify_data <= '0;
      evict_valid <= 1'b0;
      evict_line <= '0;
      evict_data <= '0;
      evict_dirty <= 1'b0;
      response_queue.delete();
      data_queue.delete();
      copy_data.delete();
      copy_dirty.delete();
      fill_waiting.delete();
      fill_plan.delete();
      modify_plan.delete();
      snoops = 0;
      responses = 0;
      last_due = 0;
      data_beat = 0;
    end else begin
      edge_count++;
      if (powered_down) begin
        if (acvalid)
          bench_error($sformatf("snoop port %0d: AC %h sent to a powered-down cluster", PORT, acaddr));
        if (copy_data.size() > 0 || fill_waiting.size() > 0)
          bench_error($sformatf("testbench: cluster %0d powered down while it holds or fills lines", PORT));
        acready <= 1'b0;
        crvalid <= 1'b0;
        cdvalid <= 1'b0;
      end else begin

        // Fill data is installed ahead of a snoop of the same edge
        if (fill_done)
          install(fill_done_line, fill_data);

        // AC
        if (acvalid && acready)
          answer(acaddr, acsnoop);
        acready <= chance(acready_percent);

        // Fills and changes still planned are dropped when the cluster stops
        // allocating, and changes also while it writes lines back, so that an
        // offered line never changes under its eviction.
        if (!allocate || write_back || invalidate)
          modify_plan.delete();
        if (!allocate)
          fill_plan.delete();

        // Change of a held line
        begin
          int          index;
          logic [63:0] mask;
          logic [511:0] bytes;
          modify_valid <= 1'b0;
          index = due_index(modify_plan);
          if (index >= 0) begin
            modify_line <= modify_plan[index].line;
            if (copy_data.exists(modify_plan[index].line)) begin
              mask = modify_choice();
              for (int word = 0; word < 16; word++)
                bytes[32*word +: 32] = refill_random32();
              for (int position = 0; position < 64; position++)
                if (mask[position])
                  copy_data[modify_plan[index].line][8*position +: 8] = bytes[8*position +: 8];
              if (!copy_dirty[modify_plan[index].line])
                modified_lines++;
              copy_dirty[modify_plan[index].line] = 1'b1;
              modify_valid <= 1'b1;
              modify_mask <= mask;
              modify_data <= bytes;
            end
            modify_plan.delete(index);
          end
        end

        // Fill request, one at a time per line
        begin
          int index;
          fill_valid <= 1'b0;
          index = due_index(fill_plan);
          if (index >= 0) begin
            if (!copy_data.exists(fill_plan[index].line) && !fill_waiting.exists(fill_plan[index].line)) begin
              fill_valid <= 1'b1;
              fill_line <= fill_plan[index].line;
              fill_waiting[fill_plan[index].line] = 1'b1;
            end
            fill_plan.delete(index);
          end
        end

        // Eviction, one line at a time
        begin
          logic        offering;
          logic        found;
          logic [33:0] line;
          offering = evict_valid;
          if (evict_valid && evict_ready) begin
            if (evict_dirty)
              evicted_lines++;
            else
              dropped_lines++;
            copy_data.delete(evict_line);
            copy_dirty.delete(evict_line);
            offering = 1'b0;
          end else if (evict_valid && !copy_data.exists(evict_line)) begin
            offering = 1'b0;
          end else if (!evict_valid && (write_back || invalidate)) begin
            line = next_eviction(found);
            if (found) begin
              evict_line <= line;
              evict_data <= copy_data[line];
              evict_dirty <= copy_dirty[line];
              offering = 1'b1;
            end
          end
          evict_valid <= offering;
        end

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
