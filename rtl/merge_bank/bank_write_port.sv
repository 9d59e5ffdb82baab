// ============================================================================
// bank_write_port.sv
// W beat buffer and line RAM write arbiter
// ============================================================================

module bank_write_port
  import iocb_pkg::*;
#(
  parameter int LINES = LINES_PER_BANK,
  parameter int ROW_W = ENTRY_W + 2
) (
  input  logic               clk,
  input  logic               clk_root,
  input  logic               reset_n,
  input  logic               test_mode,
  input  logic               gate_force,

  // W beats straight from the ports
  input  logic               wd_valid,
  input  logic [ENTRY_W-1:0] wd_entry,
  input  logic [1:0]         wd_row,
  input  logic [DATA_W-1:0]  wd_data,
  input  logic [STRB_W-1:0]  wd_strb,
  input  logic               wd_valid_q,
  output logic               wd_credit,

  // Snoop data beat
  input  logic               sd_valid_q,
  input  logic [ENTRY_W-1:0] sd_entry_q,
  input  logic [1:0]         sd_row_q,
  input  logic [DATA_W-1:0]  sd_data_q,
  input  logic [STRB_W-1:0]  sd_mask_row,

  // W beat written this cycle
  output logic               beat_write,
  output logic [LINES-1:0]   beat_hit,
  output logic [1:0]         beat_row,
  output logic [STRB_W-1:0]  beat_strb,

  // RAM write port
  output logic               ram_write_valid,
  output logic [ROW_W-1:0]   ram_write_row,
  output logic [DATA_W-1:0]  ram_write_data,
  output logic [STRB_W-1:0]  ram_write_bytes,

  output logic               port_busy
);

  localparam int SLOTS = WBUF_DEPTH;
  localparam int PTR_W = (SLOTS > 4) ? 3 : 2;

  logic [PTR_W-1:0]   fill_ptr_q;
  logic [PTR_W-1:0]   drain_ptr_q;
  logic [SLOTS-1:0]   drain_onehot_q;
  logic [LINES-1:0]   head_hit;
  logic [ENTRY_W-1:0] head_entry;
  logic [PTR_W:0]     count_q;
  logic               fill_clk;
  logic               port_clk;
  logic               beat_ready;
  logic               port_enable;

  logic [LINES-1:0]   slot_hit   [SLOTS];
  logic [1:0]         slot_row   [SLOTS];
  logic [STRB_W-1:0]  slot_strb  [SLOTS];
  logic [DATA_W-1:0]  slot_data  [SLOTS];

  // ---------------------------------------------------------------------------
  // Beat buffer fill
  // ---------------------------------------------------------------------------

  iocb_clock_gate u_fill_gate (
    .clk        (clk),
    .enable     (wd_valid),
    .test_mode  (test_mode),
    .force_open (gate_force),
    .gated_clk  (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    if (!reset_n) begin
      fill_ptr_q <= '0;
    end else begin
      fill_ptr_q <= fill_ptr_q + 1'b1;
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic               slot_clk;
    logic [LINES-1:0]   hit_q;
    logic [1:0]         row_q;
    logic [STRB_W-1:0]  strb_q;
    logic [DATA_W-1:0]  data_q;

    iocb_clock_gate u_slot_gate (
      .clk        (clk),
      .enable     (wd_valid & (fill_ptr_q == PTR_W'(s))),
      .test_mode  (test_mode),
      .force_open (gate_force),
      .gated_clk  (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      for (int e = 0; e < LINES; e++) begin
        hit_q[e] <= (wd_entry == ENTRY_W'(e));
      end
      row_q  <= wd_row;
      strb_q <= wd_strb;
      data_q <= wd_data;
    end

    assign slot_hit[s]   = hit_q;
    assign slot_row[s]   = row_q;
    assign slot_strb[s]  = strb_q;
    assign slot_data[s]  = data_q;
  end

  // ---------------------------------------------------------------------------
  // Beat buffer drain
  // ---------------------------------------------------------------------------

  // A beat captured in the last cycle sits at the drain pointer when the count is zero
  assign beat_ready = (count_q != '0) | wd_valid_q;
  assign beat_write = beat_ready & ~sd_valid_q;

  // The head's control fields feed the commit select in the same cycle, so they are picked by a
  // one-hot copy of the drain pointer. The wide data uses the binary pointer.
  always_comb begin
    head_hit  = '0;
    beat_row  = '0;
    beat_strb = '0;
    for (int s = 0; s < SLOTS; s++) begin
      head_hit  = head_hit | (slot_hit[s] & {LINES{drain_onehot_q[s]}});
      beat_row  = beat_row | (slot_row[s] & {2{drain_onehot_q[s]}});
      beat_strb = beat_strb | (slot_strb[s] & {STRB_W{drain_onehot_q[s]}});
    end
  end

  assign beat_hit = head_hit & {LINES{beat_write}};

  always_comb begin
    head_entry = '0;
    for (int e = 0; e < LINES; e++) begin
      head_entry = head_entry | (ENTRY_W'(e) & {ENTRY_W{head_hit[e]}});
    end
  end

  assign port_enable = beat_ready | wd_credit;
  assign port_busy   = (count_q != '0) | wd_credit;

  iocb_clock_gate u_port_gate (
    .clk        (clk_root),
    .enable     (port_enable),
    .test_mode  (test_mode),
    .force_open (gate_force),
    .gated_clk  (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (!reset_n) begin
      drain_ptr_q    <= '0;
      drain_onehot_q <= SLOTS'(1);
      count_q        <= '0;
      wd_credit      <= 1'b0;
    end else begin
      drain_ptr_q <= drain_ptr_q + PTR_W'(beat_write);
      count_q     <= count_q + (PTR_W+1)'(wd_valid_q) - (PTR_W+1)'(beat_write);
      wd_credit   <= beat_write;
      if (beat_write) begin
        drain_onehot_q <= {drain_onehot_q[SLOTS-2:0], drain_onehot_q[SLOTS-1]};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // RAM write port, snoop data first
  // ---------------------------------------------------------------------------

  // Snoop data goes under the inverse of the byte mask, so bytes of W beats already written stay
  assign ram_write_valid = sd_valid_q | beat_write;
  assign ram_write_row   = sd_valid_q ? {sd_entry_q, sd_row_q} : {head_entry, beat_row};
  assign ram_write_data  = sd_valid_q ? sd_data_q : slot_data[drain_ptr_q];
  assign ram_write_bytes = sd_valid_q ? ~sd_mask_row : beat_strb;

endmodule
