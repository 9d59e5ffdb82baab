// ============================================================================
// merge_bank.sv
// Merge bank partition
// ============================================================================

module merge_bank
  import iocb_pkg::*;
(
  // Clock, reset and test
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [3:0]           scan_in,
  output logic [3:0]           scan_out,

  // Allocation
  input  logic                 alloc_valid,
  input  logic [ENTRY_W-1:0]   alloc_entry,
  input  logic [LADDR_W-1:0]   alloc_laddr,
  input  logic [WNUM_W-1:0]    alloc_wnum,
  input  logic                 alloc_full,
  input  logic [4:0]           alloc_beats,
  input  logic [3:0]           alloc_cache,
  input  logic [2:0]           alloc_prot,
  input  logic [3:0]           alloc_qos,
  input  logic [3:0]           alloc_region,

  // Write data
  input  logic                 wd_valid,
  input  logic [ENTRY_W-1:0]   wd_entry,
  input  logic [1:0]           wd_row,
  input  logic [DATA_W-1:0]    wd_data,
  input  logic [STRB_W-1:0]    wd_strb,
  output logic                 wd_credit,

  // Snoop status
  input  logic [1:0]           snp_valid,
  input  logic [2*ENTRY_W-1:0] snp_entry,
  input  logic [1:0]           snp_dirty,
  input  logic [1:0]           snp_error,

  // Snoop data
  input  logic                 sd_valid,
  input  logic [ENTRY_W-1:0]   sd_entry,
  input  logic [1:0]           sd_row,
  input  logic [DATA_W-1:0]    sd_data,

  // Line free
  output logic                 free_valid,
  output logic [ENTRY_W-1:0]   free_entry,

  // Commit request
  output logic                 cm_valid,
  output logic [TRK_W-1:0]     cm_trk,
  output logic [LADDR_W-1:0]   cm_laddr,
  output logic [3:0]           cm_cache,
  output logic [2:0]           cm_prot,
  output logic [3:0]           cm_qos,
  output logic [3:0]           cm_region,
  input  logic                 cm_credit,

  // Commit read
  input  logic                 rd_req,
  output logic                 rd_valid,
  output logic [DATA_W-1:0]    rd_data,
  output logic [STRB_W-1:0]    rd_strb,
  output logic                 rd_last,

  // Completion
  input  logic                 done_valid,
  input  logic [TRK_W-1:0]     done_trk,
  input  logic [1:0]           done_resp,
  output logic                 done_up_valid,
  output logic [WNUM_W-1:0]    done_up_wnum,
  output logic [1:0]           done_up_resp
);

  localparam int LINES    = LINES_PER_BANK;
  localparam int TRACKERS = TRK_PER_BANK;
  localparam int ATTR_W   = 15;
  localparam int ROW_W    = ENTRY_W + 2;

  // ---------------------------------------------------------------------------
  // Reset retiming and root clock
  // ---------------------------------------------------------------------------

  logic reset_n;
  logic gate_force;
  logic clk_root;
  logic root_enable;
  logic inputs_active;
  logic table_busy;
  logic select_busy;
  logic trackers_busy;
  logic port_busy;
  logic reader_busy;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Every clock gate stays open while the retimed reset is asserted
  assign gate_force = ~reset_n;

  assign root_enable = inputs_active | table_busy | select_busy | trackers_busy
                     | port_busy | reader_busy;

  iocb_clock_gate u_root_gate (
    .clk        (clk),
    .enable     (root_enable),
    .test_mode  (test_mode),
    .force_open (gate_force),
    .gated_clk  (clk_root)
  );

  // Scan chains are stitched after synthesis
  logic unused_scan;

  assign unused_scan = scan_en ^ (^scan_in);
  assign scan_out    = 4'b0000;

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------

  logic                  alloc_valid_q;
  logic [ENTRY_W-1:0]    alloc_entry_q;
  logic [LADDR_W-1:0]    alloc_laddr_q;
  logic [WNUM_W-1:0]     alloc_wnum_q;
  logic                  alloc_full_q;
  logic [4:0]            alloc_beats_q;
  logic [ATTR_W-1:0]     alloc_attr_q;
  logic                  wd_valid_q;
  logic [1:0]            snp_valid_q;
  logic [1:0][LINES-1:0] snp_hit_q;
  logic [1:0]            snp_dirty_q;
  logic [1:0]            snp_error_q;
  logic                  sd_valid_q;
  logic [ENTRY_W-1:0]    sd_entry_q;
  logic [1:0]            sd_row_q;
  logic [DATA_W-1:0]     sd_data_q;
  logic                  cm_credit_q;
  logic                  rd_req_q;
  logic                  done_valid_q;
  logic [TRACKERS-1:0]   done_hit_q;
  logic [1:0]            done_resp_q;

  bank_input_stage #(
    .LINES    (LINES),
    .TRACKERS (TRACKERS),
    .ATTR_W   (ATTR_W)
  ) u_input_stage (
    .clk           (clk),
    .reset_n       (reset_n),
    .test_mode     (test_mode),
    .gate_force    (gate_force),
    .alloc_valid   (alloc_valid),
    .alloc_entry   (alloc_entry),
    .alloc_laddr   (alloc_laddr),
    .alloc_wnum    (alloc_wnum),
    .alloc_full    (alloc_full),
    .alloc_beats   (alloc_beats),
    .alloc_attr    ({alloc_cache, alloc_prot, alloc_qos, alloc_region}),
    .wd_valid      (wd_valid),
    .snp_valid     (snp_valid),
    .snp_entry     (snp_entry),
    .snp_dirty     (snp_dirty),
    .snp_error     (snp_error),
    .sd_valid      (sd_valid),
    .sd_entry      (sd_entry),
    .sd_row        (sd_row),
    .sd_data       (sd_data),
    .cm_credit     (cm_credit),
    .rd_req        (rd_req),
    .done_valid    (done_valid),
    .done_trk      (done_trk),
    .done_resp     (done_resp),
    .alloc_valid_q (alloc_valid_q),
    .alloc_entry_q (alloc_entry_q),
    .alloc_laddr_q (alloc_laddr_q),
    .alloc_wnum_q  (alloc_wnum_q),
    .alloc_full_q  (alloc_full_q),
    .alloc_beats_q (alloc_beats_q),
    .alloc_attr_q  (alloc_attr_q),
    .wd_valid_q    (wd_valid_q),
    .snp_valid_q   (snp_valid_q),
    .snp_hit_q     (snp_hit_q),
    .snp_dirty_q   (snp_dirty_q),
    .snp_error_q   (snp_error_q),
    .sd_valid_q    (sd_valid_q),
    .sd_entry_q    (sd_entry_q),
    .sd_row_q      (sd_row_q),
    .sd_data_q     (sd_data_q),
    .cm_credit_q   (cm_credit_q),
    .rd_req_q      (rd_req_q),
    .done_valid_q  (done_valid_q),
    .done_hit_q    (done_hit_q),
    .done_resp_q   (done_resp_q),
    .inputs_active (inputs_active)
  );

  // ---------------------------------------------------------------------------
  // Write port arbiter
  // ---------------------------------------------------------------------------

  logic                beat_write;
  logic [LINES-1:0]    beat_hit;
  logic [1:0]          beat_row;
  logic [STRB_W-1:0]   beat_strb;
  logic [STRB_W-1:0]   sd_mask_row;
  logic                ram_write_valid;
  logic [ROW_W-1:0]    ram_write_row;
  logic [DATA_W-1:0]   ram_write_data;
  logic [STRB_W-1:0]   ram_write_bytes;

  bank_write_port #(
    .LINES (LINES),
    .ROW_W (ROW_W)
  ) u_write_port (
    .clk             (clk),
    .clk_root        (clk_root),
    .reset_n         (reset_n),
    .test_mode       (test_mode),
    .gate_force      (gate_force),
    .wd_valid        (wd_valid),
    .wd_entry        (wd_entry),
    .wd_row          (wd_row),
    .wd_data         (wd_data),
    .wd_strb         (wd_strb),
    .wd_valid_q      (wd_valid_q),
    .wd_credit       (wd_credit),
    .sd_valid_q      (sd_valid_q),
    .sd_entry_q      (sd_entry_q),
    .sd_row_q        (sd_row_q),
    .sd_data_q       (sd_data_q),
    .sd_mask_row     (sd_mask_row),
    .beat_write      (beat_write),
    .beat_hit        (beat_hit),
    .beat_row        (beat_row),
    .beat_strb       (beat_strb),
    .ram_write_valid (ram_write_valid),
    .ram_write_row   (ram_write_row),
    .ram_write_data  (ram_write_data),
    .ram_write_bytes (ram_write_bytes),
    .port_busy       (port_busy)
  );

  // ---------------------------------------------------------------------------
  // Entry table
  // ---------------------------------------------------------------------------

  logic [LINES-1:0]            grant;
  logic [LINES-1:0]            grant_q;
  logic [LINES-1:0]            commit_ready;
  logic                        commit_candidate;
  logic [LINES*LADDR_W-1:0]    entry_laddr;
  logic [LINES*ATTR_W-1:0]     entry_attr;
  logic [LINES*WNUM_W-1:0]     entry_wnum;
  logic [LINES-1:0]            entry_error;
  logic [TRACKERS-1:0]         trk_busy;
  logic [TRACKERS-1:0]         trk_avail;
  logic [TRACKERS*LADDR_W-1:0] trk_laddr;
  logic [TRACKERS-1:0]         done_clear;
  logic [LINES-1:0]            line_merged;
  logic                        free_now;
  logic [ENTRY_W-1:0]          free_index;
  logic [ENTRY_W-1:0]          read_entry;
  logic [1:0]                  read_row;
  logic [STRB_W-1:0]           read_mask_row;
  logic                        read_dirty;
  logic [ATTR_W-1:0]           cm_attr;

  bank_entry_table #(
    .LINES    (LINES),
    .TRACKERS (TRACKERS),
    .ATTR_W   (ATTR_W)
  ) u_entry_table (
    .clk              (clk_root),
    .reset_n          (reset_n),
    .test_mode        (test_mode),
    .gate_force       (gate_force),
    .alloc_valid_q    (alloc_valid_q),
    .alloc_entry_q    (alloc_entry_q),
    .alloc_laddr_q    (alloc_laddr_q),
    .alloc_wnum_q     (alloc_wnum_q),
    .alloc_full_q     (alloc_full_q),
    .alloc_beats_q    (alloc_beats_q),
    .alloc_attr_q     (alloc_attr_q),
    .snp_valid_q      (snp_valid_q),
    .snp_hit_q        (snp_hit_q),
    .snp_dirty_q      (snp_dirty_q),
    .snp_error_q      (snp_error_q),
    .beat_write       (beat_write),
    .beat_hit         (beat_hit),
    .beat_row         (beat_row),
    .beat_strb        (beat_strb),
    .sd_valid_q       (sd_valid_q),
    .sd_entry_q       (sd_entry_q),
    .sd_row_q         (sd_row_q),
    .sd_mask_row      (sd_mask_row),
    .grant            (grant),
    .grant_q          (grant_q),
    .cm_valid_q       (cm_valid),
    .cm_trk_q         (cm_trk),
    .cm_laddr_q       (cm_laddr),
    .commit_ready     (commit_ready),
    .commit_candidate (commit_candidate),
    .entry_laddr      (entry_laddr),
    .entry_attr       (entry_attr),
    .entry_wnum       (entry_wnum),
    .entry_error      (entry_error),
    .trk_busy         (trk_busy),
    .trk_laddr        (trk_laddr),
    .done_clear       (done_clear),
    .done_valid_q     (done_valid_q),
    .line_merged      (line_merged),
    .free_now         (free_now),
    .free_index       (free_index),
    .read_entry       (read_entry),
    .read_row         (read_row),
    .read_mask_row    (read_mask_row),
    .read_dirty       (read_dirty),
    .table_busy       (table_busy)
  );

  // ---------------------------------------------------------------------------
  // Commit select
  // ---------------------------------------------------------------------------

  bank_commit_select #(
    .LINES    (LINES),
    .TRACKERS (TRACKERS),
    .ATTR_W   (ATTR_W)
  ) u_commit_select (
    .clk              (clk_root),
    .reset_n          (reset_n),
    .test_mode        (test_mode),
    .gate_force       (gate_force),
    .alloc_valid_q    (alloc_valid_q),
    .alloc_entry_q    (alloc_entry_q),
    .commit_ready     (commit_ready),
    .commit_candidate (commit_candidate),
    .entry_laddr      (entry_laddr),
    .entry_attr       (entry_attr),
    .cm_credit_q      (cm_credit_q),
    .trk_avail        (trk_avail),
    .grant            (grant),
    .grant_q          (grant_q),
    .cm_valid         (cm_valid),
    .cm_trk           (cm_trk),
    .cm_laddr         (cm_laddr),
    .cm_attr          (cm_attr),
    .select_busy      (select_busy)
  );

  assign cm_cache  = cm_attr[14:11];
  assign cm_prot   = cm_attr[10:8];
  assign cm_qos    = cm_attr[7:4];
  assign cm_region = cm_attr[3:0];

  // ---------------------------------------------------------------------------
  // Completion trackers
  // ---------------------------------------------------------------------------

  bank_trackers #(
    .LINES    (LINES),
    .TRACKERS (TRACKERS)
  ) u_trackers (
    .clk           (clk_root),
    .reset_n       (reset_n),
    .test_mode     (test_mode),
    .gate_force    (gate_force),
    .cm_valid_q    (cm_valid),
    .cm_trk_q      (cm_trk),
    .cm_laddr_q    (cm_laddr),
    .grant_q       (grant_q),
    .entry_wnum    (entry_wnum),
    .entry_error   (entry_error),
    .done_valid_q  (done_valid_q),
    .done_hit_q    (done_hit_q),
    .done_resp_q   (done_resp_q),
    .trk_busy      (trk_busy),
    .trk_avail     (trk_avail),
    .trk_laddr     (trk_laddr),
    .done_clear    (done_clear),
    .done_up_valid (done_up_valid),
    .done_up_wnum  (done_up_wnum),
    .done_up_resp  (done_up_resp),
    .trackers_busy (trackers_busy)
  );

  // ---------------------------------------------------------------------------
  // Commit reader
  // ---------------------------------------------------------------------------

  logic               ram_read_valid;
  logic [ROW_W-1:0]   ram_read_row;
  logic [DATA_W-1:0]  ram_read_data;

  bank_commit_reader #(
    .LINES    (LINES),
    .TRACKERS (TRACKERS),
    .ROW_W    (ROW_W)
  ) u_commit_reader (
    .clk            (clk_root),
    .reset_n        (reset_n),
    .test_mode      (test_mode),
    .gate_force     (gate_force),
    .cm_valid_q     (cm_valid),
    .grant_q        (grant_q),
    .rd_req_q       (rd_req_q),
    .line_merged    (line_merged),
    .free_now       (free_now),
    .free_index     (free_index),
    .read_entry     (read_entry),
    .read_row       (read_row),
    .read_mask_row  (read_mask_row),
    .read_dirty     (read_dirty),
    .ram_read_valid (ram_read_valid),
    .ram_read_row   (ram_read_row),
    .ram_read_data  (ram_read_data),
    .free_valid     (free_valid),
    .free_entry     (free_entry),
    .rd_valid       (rd_valid),
    .rd_data        (rd_data),
    .rd_strb        (rd_strb),
    .rd_last        (rd_last),
    .reader_busy    (reader_busy)
  );

  // ---------------------------------------------------------------------------
  // Line RAM
  // ---------------------------------------------------------------------------

  bank_line_ram #(
    .LINES (LINES),
    .ROW_W (ROW_W)
  ) u_line_ram (
    .clk         (clk_root),
    .test_mode   (test_mode),
    .gate_force  (gate_force),
    .write_valid (ram_write_valid),
    .write_row   (ram_write_row),
    .write_data  (ram_write_data),
    .write_bytes (ram_write_bytes),
    .read_valid  (ram_read_valid),
    .read_row    (ram_read_row),
    .read_data   (ram_read_data)
  );

endmodule
