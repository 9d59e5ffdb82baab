// ============================================================================
// ingress_write_path.sv
// W beat routing to the banks against credits
// ============================================================================

module ingress_write_path
  import iocb_pkg::*;
(
  input  logic                          clk_free,
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,
  input  logic                          force_open,

  // Jobs in acceptance order
  input  logic                          job_push,
  input  logic [1:0]                    job_bank,
  input  logic [ENTRY_W-1:0]            job_entry,
  input  logic                          job_drop,
  input  logic [5:0]                    job_offset,
  input  logic [2:0]                    job_size,
  input  logic [5:0]                    job_wrap_mask,
  input  logic [WNUM_W-1:0]             job_wnum,
  output logic                          job_room,

  // Last beat of a dropped write
  output logic                          drop_done,
  output logic [WNUM_W-1:0]             drop_wnum,

  // Buffered W beats
  input  logic                          beat_valid,
  output logic                          beat_pop,
  input  logic [DATA_W-1:0]             beat_data,
  input  logic [STRB_W-1:0]             beat_strb,
  input  logic                          beat_last,

  // Banks
  input  logic [NUM_BANKS-1:0]          wd_credit,
  output logic [NUM_BANKS-1:0]          wd_valid,
  output logic [ENTRY_W-1:0]            wd_entry,
  output logic [1:0]                    wd_row,
  output logic [DATA_W-1:0]             wd_data,
  output logic [STRB_W-1:0]             wd_strb,

  output logic                          busy
);

  localparam int JOBS    = 8;
  localparam int JOB_PTR = $clog2(JOBS);
  localparam int JOB_W   = 2 + ENTRY_W + 1 + 6 + 3 + 6 + WNUM_W;
  localparam int CREDIT_W = $clog2(WBUF_DEPTH + 1);

  logic [JOB_W-1:0]     job_store [JOBS];
  logic [JOB_PTR-1:0]   job_wr;
  logic [JOB_PTR-1:0]   job_rd;
  logic [JOB_PTR:0]     job_count;
  logic                 job_pending;

  logic                 cur_valid;
  logic [1:0]           cur_bank;
  logic [ENTRY_W-1:0]   cur_entry;
  logic                 cur_drop;
  logic [5:0]           cur_offset;
  logic [2:0]           cur_size;
  logic [5:0]           cur_wrap_mask;
  logic [WNUM_W-1:0]    cur_wnum;
  logic                 cur_load;

  logic [5:0]           step;
  logic [5:0]           aligned;
  logic [5:0]           stepped;
  logic [5:0]           offset_next;

  logic [CREDIT_W-1:0]  credit [NUM_BANKS];
  logic [NUM_BANKS-1:0] has_credit;
  logic                 send;
  logic                 send_data;
  logic [NUM_BANKS-1:0] send_bank;
  logic                 wd_clk;

  // --------------------------------------------------------------------------
  // Job queue
  // --------------------------------------------------------------------------

  assign job_pending = (job_count != '0);
  assign job_room    = (job_count != (JOB_PTR+1)'(JOBS));

  always_ff @(posedge clk) begin
    if (job_push) begin
      job_store[job_wr] <= {job_bank, job_entry, job_drop, job_offset, job_size, job_wrap_mask, job_wnum};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_wr    <= '0;
      job_rd    <= '0;
      job_count <= '0;
    end else begin
      job_wr    <= job_wr + JOB_PTR'(job_push);
      job_rd    <= job_rd + JOB_PTR'(cur_load);
      job_count <= job_count + (JOB_PTR+1)'(job_push) - (JOB_PTR+1)'(cur_load);
    end
  end

  // --------------------------------------------------------------------------
  // Current job
  // --------------------------------------------------------------------------

  assign send      = beat_valid & cur_valid & (cur_drop | has_credit[cur_bank]);
  assign send_data = send & !cur_drop;
  assign beat_pop  = send;
  assign cur_load  = job_pending & (!cur_valid | (send & beat_last));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_valid <= 1'b0;
    end else if (cur_load) begin
      cur_valid <= 1'b1;
    end else if (send & beat_last) begin
      cur_valid <= 1'b0;
    end
  end

  // Row of the next beat: align to the size, step, and wrap inside the mask
  assign step        = 6'd1 << cur_size;
  assign aligned     = cur_offset & ~(step - 6'd1);
  assign stepped     = aligned + step;
  assign offset_next = (aligned & ~cur_wrap_mask) | (stepped & cur_wrap_mask);

  always_ff @(posedge clk) begin
    if (cur_load) begin
      {cur_bank, cur_entry, cur_drop, cur_offset, cur_size, cur_wrap_mask, cur_wnum} <= job_store[job_rd];
    end else if (send) begin
      cur_offset <= offset_next;
    end
  end

  // A dropped write is answered only after its last beat, as AXI requires.
  // The pulse register runs on the free clock, since the path clock may stop
  // right after that beat.
  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      drop_done <= 1'b0;
    end else begin
      drop_done <= send & beat_last & cur_drop;
    end
  end

  always_ff @(posedge clk) begin
    if (send & beat_last & cur_drop) begin
      drop_wnum <= cur_wnum;
    end
  end

  // --------------------------------------------------------------------------
  // Credits
  // --------------------------------------------------------------------------

  // Counters run on the free clock so that no returned credit is lost while
  // the path is gated.
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_credit
    assign send_bank[b]  = send_data & (cur_bank == b[1:0]);
    assign has_credit[b] = (credit[b] != '0);

    always_ff @(posedge clk_free) begin
      if (!rst_n) begin
        credit[b] <= CREDIT_W'(WBUF_DEPTH);
      end else begin
        credit[b] <= credit[b] + CREDIT_W'(wd_credit[b]) - CREDIT_W'(send_bank[b]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Bank write data
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wd_valid <= '0;
    end else begin
      wd_valid <= send_bank;
    end
  end

  iocb_clock_gate u_wd_gate (
    .clk        (clk),
    .enable     (send_data),
    .test_mode  (test_mode),
    .force_open (force_open),
    .gated_clk  (wd_clk)
  );

  always_ff @(posedge wd_clk) begin
    wd_entry <= cur_entry;
    wd_row   <= cur_offset[5:4];
    wd_data  <= beat_data;
    wd_strb  <= beat_strb;
  end

  assign busy = job_pending | cur_valid | (wd_valid != '0);

endmodule
