// ============================================================================
// ingress_aw_accept.sv
// Decoded AW stage, acceptance and line allocation output
// ============================================================================

module ingress_aw_accept
  import iocb_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,
  input  logic                          force_open,

  // Buffered AW
  input  logic                          aw_valid,
  output logic                          aw_pop,
  input  logic [ID_W-1:0]               aw_id,
  input  logic [ADDR_W-1:0]             aw_addr,
  input  logic [7:0]                    aw_len,
  input  logic [2:0]                    aw_size,
  input  logic [1:0]                    aw_burst,
  input  logic [3:0]                    aw_cache,
  input  logic [2:0]                    aw_prot,
  input  logic [3:0]                    aw_qos,
  input  logic [3:0]                    aw_region,
  input  logic [2:0]                    aw_snoop,
  input  logic [1:0]                    aw_domain,
  input  logic [1:0]                    aw_bar,

  // Resources
  input  logic [NUM_BANKS-1:0]          line_free,
  input  logic [NUM_BANKS*ENTRY_W-1:0]  line_pick,
  input  logic                          tracker_room,
  input  logic [WNUM_W-1:0]             tracker_tail,
  input  logic                          job_room,
  input  logic [1:0]                    ac_room,
  input  logic                          auto_room,
  input  logic [1:0]                    snoop_en,

  // Accepted write
  output logic                          accept,
  output logic                          accept_legal,
  output logic                          accept_data,
  output logic                          d_valid,
  output logic                          d_legal,
  output logic                          d_barrier,
  output logic                          d_full,
  output logic [ID_W-1:0]               d_id,
  output logic [1:0]                    d_bank,
  output logic [LADDR_W-1:0]            d_laddr,
  output logic [ENTRY_W-1:0]            d_entry,
  output logic [5:0]                    d_offset,
  output logic [2:0]                    d_size,
  output logic [5:0]                    d_wrap_mask,
  output logic [2:0]                    d_prot,

  // Allocation to the banks
  output logic [NUM_BANKS-1:0]          alloc_valid,
  output logic [ENTRY_W-1:0]            alloc_entry,
  output logic [LADDR_W-1:0]            alloc_laddr,
  output logic [WNUM_W-1:0]             alloc_wnum,
  output logic                          alloc_full,
  output logic [4:0]                    alloc_beats,
  output logic [3:0]                    alloc_cache,
  output logic [2:0]                    alloc_prot,
  output logic [3:0]                    alloc_qos,
  output logic [3:0]                    alloc_region
);

  logic       dec_legal;
  logic       dec_barrier;
  logic       dec_full;
  logic [1:0] dec_bank;
  logic [4:0] dec_beats;
  logic [5:0] dec_offset;
  logic [5:0] dec_wrap_mask;

  logic       d_load;
  logic       d_clk;
  logic [4:0] d_beats;
  logic [3:0] d_cache;
  logic [3:0] d_qos;
  logic [3:0] d_region;

  logic       legal_ready;
  logic       illegal_ready;
  logic       barrier_ready;
  logic       alloc_load;
  logic       alloc_clk;

  // --------------------------------------------------------------------------
  // Decode
  // --------------------------------------------------------------------------

  ingress_aw_decode u_decode (
    .addr_low  (aw_addr[7:0]),
    .len       (aw_len),
    .size      (aw_size),
    .burst     (aw_burst),
    .snoop     (aw_snoop),
    .domain    (aw_domain),
    .bar       (aw_bar),
    .legal     (dec_legal),
    .barrier   (dec_barrier),
    .full      (dec_full),
    .bank      (dec_bank),
    .beats     (dec_beats),
    .offset    (dec_offset),
    .wrap_mask (dec_wrap_mask)
  );

  // --------------------------------------------------------------------------
  // Decoded stage
  // --------------------------------------------------------------------------

  assign d_load = aw_valid & (!d_valid | accept);
  assign aw_pop = d_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
    end else if (d_load) begin
      d_valid <= 1'b1;
    end else if (accept) begin
      d_valid <= 1'b0;
    end
  end

  iocb_clock_gate u_d_gate (
    .clk        (clk),
    .enable     (d_load),
    .test_mode  (test_mode),
    .force_open (force_open),
    .gated_clk  (d_clk)
  );

  always_ff @(posedge d_clk) begin
    d_legal     <= dec_legal;
    d_barrier   <= dec_barrier;
    d_full      <= dec_full;
    d_id        <= aw_id;
    d_bank      <= dec_bank;
    d_laddr     <= aw_addr[ADDR_W-1:8];
    d_beats     <= dec_beats;
    d_offset    <= dec_offset;
    d_size      <= aw_size;
    d_wrap_mask <= dec_wrap_mask;
    d_cache     <= aw_cache;
    d_prot      <= aw_prot;
    d_qos       <= aw_qos;
    d_region    <= aw_region;
  end

  // --------------------------------------------------------------------------
  // Acceptance
  // --------------------------------------------------------------------------

  assign d_entry = line_pick[d_bank*ENTRY_W +: ENTRY_W];

  // A disabled port needs no queue room, and a write with both ports
  // disabled completes its snoop through the single automatic slot.
  assign legal_ready   = line_free[d_bank] & tracker_room & job_room
                       & (ac_room[0] | !snoop_en[0])
                       & (ac_room[1] | !snoop_en[1])
                       & (auto_room | snoop_en[0] | snoop_en[1]);
  assign illegal_ready = tracker_room & job_room;
  assign barrier_ready = tracker_room;

  always_comb begin
    if (d_legal) begin
      accept = d_valid & legal_ready;
    end else if (d_barrier) begin
      accept = d_valid & barrier_ready;
    end else begin
      accept = d_valid & illegal_ready;
    end
  end

  assign accept_legal = accept & d_legal;
  assign accept_data  = accept & !d_barrier;

  // --------------------------------------------------------------------------
  // Allocation output
  // --------------------------------------------------------------------------

  assign alloc_load = accept_legal;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_valid <= '0;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        alloc_valid[b] <= alloc_load & (d_bank == b[1:0]);
      end
    end
  end

  iocb_clock_gate u_alloc_gate (
    .clk        (clk),
    .enable     (alloc_load),
    .test_mode  (test_mode),
    .force_open (force_open),
    .gated_clk  (alloc_clk)
  );

  always_ff @(posedge alloc_clk) begin
    alloc_entry  <= d_entry;
    alloc_laddr  <= d_laddr;
    alloc_wnum   <= tracker_tail;
    alloc_full   <= d_full;
    alloc_beats  <= d_beats;
    alloc_cache  <= d_cache;
    alloc_prot   <= d_prot;
    alloc_qos    <= d_qos;
    alloc_region <= d_region;
  end

endmodule
