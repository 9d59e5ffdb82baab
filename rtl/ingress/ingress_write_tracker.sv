// ============================================================================
// ingress_write_tracker.sv
// Outstanding writes and B responses in acceptance order
// ============================================================================

module ingress_write_tracker
  import iocb_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // Acceptance
  input  logic                          accept,
  input  logic                          accept_done,
  input  logic                          accept_error,
  input  logic [ID_W-1:0]               accept_id,
  output logic                          room,
  output logic [WNUM_W-1:0]             tail,

  // Completions from the banks
  input  logic [NUM_BANKS-1:0]          done_valid,
  input  logic [NUM_BANKS*WNUM_W-1:0]   done_wnum,
  input  logic [NUM_BANKS*2-1:0]        done_resp,

  // Dropped writes after their last W beat
  input  logic                          drop_done,
  input  logic [WNUM_W-1:0]             drop_wnum,

  // B channel
  output logic                          s_bvalid,
  input  logic                          s_bready,
  output logic [ID_W-1:0]               s_bid,
  output logic [1:0]                    s_bresp,

  // Status
  input  logic                          errors_clear,
  output logic [7:0]                    outstanding,
  output logic [15:0]                   errors,
  output logic                          busy
);

  localparam int SLOTS = 1 << WNUM_W;

  logic [ID_W-1:0]   slot_id   [SLOTS];
  logic [1:0]        slot_resp [SLOTS];
  logic [SLOTS-1:0]  slot_done;

  logic [WNUM_W-1:0] head;
  logic [WNUM_W-1:0] head_next;
  logic [WNUM_W:0]   count;
  logic              head_ready;
  logic              b_load;
  logic              b_taken;

  assign room        = !count[WNUM_W];
  assign busy        = (count != '0) | s_bvalid;
  assign outstanding = 8'(count) + {7'd0, s_bvalid};

  // --------------------------------------------------------------------------
  // Slots
  // --------------------------------------------------------------------------

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic                 write_here;
    logic [NUM_BANKS-1:0] hit;
    logic                 drop_hit;
    logic [1:0]           hit_resp;

    assign write_here = accept & (tail == WNUM_W'(s));

    assign drop_hit = drop_done & (drop_wnum == WNUM_W'(s));

    always_comb begin
      hit_resp = drop_hit ? RESP_SLVERR : 2'b00;
      for (int b = 0; b < NUM_BANKS; b++) begin
        hit[b] = done_valid[b] & (done_wnum[b*WNUM_W +: WNUM_W] == WNUM_W'(s));
        if (hit[b]) begin
          hit_resp = hit_resp | done_resp[b*2 +: 2];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (write_here) begin
        slot_id[s]   <= accept_id;
        slot_done[s] <= accept_done;
        slot_resp[s] <= accept_error ? RESP_SLVERR : RESP_OKAY;
      end else if ((hit != '0) | drop_hit) begin
        slot_done[s] <= 1'b1;
        slot_resp[s] <= hit_resp;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pointers
  // --------------------------------------------------------------------------

  assign head_ready = slot_done[head] & (count != '0);
  assign b_load     = head_ready & (!s_bvalid | s_bready);
  assign b_taken    = s_bvalid & s_bready;

  // The incremented head is kept in its own register to keep the adder off
  // the path from the slot read to the pointer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head      <= '0;
      head_next <= WNUM_W'(1);
      tail      <= '0;
      count     <= '0;
    end else begin
      if (b_load) begin
        head      <= head_next;
        head_next <= head_next + WNUM_W'(1);
      end
      if (accept) begin
        tail <= tail + WNUM_W'(1);
      end
      count <= count + {{WNUM_W{1'b0}}, accept} - {{WNUM_W{1'b0}}, b_load};
    end
  end

  // --------------------------------------------------------------------------
  // B channel
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_bvalid <= 1'b0;
    end else if (!s_bvalid | s_bready) begin
      s_bvalid <= head_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (b_load) begin
      s_bid   <= slot_id[head];
      s_bresp <= slot_resp[head];
    end
  end

  // --------------------------------------------------------------------------
  // Error count
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      errors <= '0;
    end else if (errors_clear) begin
      errors <= '0;
    end else if (b_taken & s_bresp[1] & (errors != 16'hFFFF)) begin
      errors <= errors + 16'd1;
    end
  end

endmodule
