// ============================================================================
// iocb_snoop_router.sv
// Snoop data router from CD slices to the banks
// ============================================================================

module iocb_snoop_router
  import iocb_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic                force_open,

  // Tags from the ingress at AC issue
  input  logic [1:0]          ac_taken,
  input  logic                sdt0_valid,
  input  logic [TAG_W-1:0]    sdt0_tag,
  input  logic                sdt1_valid,
  input  logic [TAG_W-1:0]    sdt1_tag,
  output logic [1:0]          ac_room,

  // CR handshakes with the ingress
  input  logic [1:0]          cr_taken,
  input  logic [1:0]          cr_transfer,
  input  logic [1:0]          cr_pass_dirty,

  // CD pins
  input  logic [1:0]          cd_taken,
  input  logic [1:0]          cd_last,
  output logic [1:0]          cd_open,
  output logic [TAG_W-1:0]    cd0_tag,
  output logic                cd0_dirty,
  output logic [1:0]          cd0_row,
  output logic [TAG_W-1:0]    cd1_tag,
  output logic                cd1_dirty,
  output logic [1:0]          cd1_row,

  // CD slice outputs
  input  logic                beat0_valid,
  output logic                beat0_ready,
  input  logic [DATA_W-1:0]   beat0_data,
  input  logic [TAG_W-1:0]    beat0_tag,
  input  logic                beat0_dirty,
  input  logic [1:0]          beat0_row,
  input  logic                beat1_valid,
  output logic                beat1_ready,
  input  logic [DATA_W-1:0]   beat1_data,
  input  logic [TAG_W-1:0]    beat1_tag,
  input  logic                beat1_dirty,
  input  logic [1:0]          beat1_row,

  // Dirty data to the banks
  output logic [NUM_BANKS-1:0] sd_valid,
  output logic [ENTRY_W-1:0]   sd_entry,
  output logic [1:0]           sd_row,
  output logic [DATA_W-1:0]    sd_data,

  output logic [1:0]          tags_empty,
  output logic                busy
);

  logic                want0;
  logic                want1;
  logic                grant0;
  logic                grant1;
  logic                granted;
  logic                favour1;
  logic [TAG_W-1:0]    win_tag;
  logic [1:0]          win_bank;
  logic                data_clk;

  // --------------------------------------------------------------------------
  // Tag queues
  // --------------------------------------------------------------------------

  iocb_snoop_tags u_tags0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .force_open (force_open),
    .ac_taken   (ac_taken[0]),
    .push_valid (sdt0_valid),
    .push_tag   (sdt0_tag),
    .room       (ac_room[0]),
    .cr_taken   (cr_taken[0]),
    .cr_transfer   (cr_transfer[0]),
    .cr_pass_dirty (cr_pass_dirty[0]),
    .cd_taken   (cd_taken[0]),
    .cd_last    (cd_last[0]),
    .cd_open    (cd_open[0]),
    .cd_tag     (cd0_tag),
    .cd_dirty   (cd0_dirty),
    .cd_row     (cd0_row),
    .empty      (tags_empty[0])
  );

  iocb_snoop_tags u_tags1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .force_open (force_open),
    .ac_taken   (ac_taken[1]),
    .push_valid (sdt1_valid),
    .push_tag   (sdt1_tag),
    .room       (ac_room[1]),
    .cr_taken   (cr_taken[1]),
    .cr_transfer   (cr_transfer[1]),
    .cr_pass_dirty (cr_pass_dirty[1]),
    .cd_taken   (cd_taken[1]),
    .cd_last    (cd_last[1]),
    .cd_open    (cd_open[1]),
    .cd_tag     (cd1_tag),
    .cd_dirty   (cd1_dirty),
    .cd_row     (cd1_row),
    .empty      (tags_empty[1])
  );

  // --------------------------------------------------------------------------
  // Port arbitration
  // --------------------------------------------------------------------------

  // Clean beats leave at once. Dirty beats share one bus, and when both ports
  // have one the port that won last time waits.
  assign want0  = beat0_valid & beat0_dirty;
  assign want1  = beat1_valid & beat1_dirty;
  assign grant0 = want0 & (~want1 | ~favour1);
  assign grant1 = want1 & (~want0 | favour1);

  assign beat0_ready = ~beat0_dirty | grant0;
  assign beat1_ready = ~beat1_dirty | grant1;

  assign granted  = grant0 | grant1;
  assign win_tag  = grant1 ? beat1_tag : beat0_tag;
  assign win_bank = win_tag[TAG_W-1 -: 2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      favour1  <= 1'b0;
      sd_valid <= '0;
    end else begin
      if (want0 & want1) begin
        favour1 <= grant0;
      end
      for (int b = 0; b < NUM_BANKS; b++) begin
        sd_valid[b] <= granted & (win_bank == 2'(b));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Snoop data registers
  // --------------------------------------------------------------------------

  iocb_clock_gate u_data_gate (
    .clk        (clk),
    .enable     (granted),
    .test_mode  (test_mode),
    .force_open (force_open),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    sd_entry <= win_tag[ENTRY_W-1:0];
    sd_row   <= grant1 ? beat1_row : beat0_row;
    sd_data  <= grant1 ? beat1_data : beat0_data;
  end

  assign busy = beat0_valid | beat1_valid | (|sd_valid) | ~tags_empty[0] | ~tags_empty[1];

endmodule
