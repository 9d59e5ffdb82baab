// ============================================================================
// iocb_north_port.sv
// Snoop port slices and snoop data router
// ============================================================================

module iocb_north_port
  import iocb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 rst_next_n,
  input  logic                 test_mode,
  input  logic [1:0]           ingress_port_idle,
  output logic [1:0]           port_idle,
  output logic                 idle,

  // Port 0 pins
  output logic                 snp0_acvalid,
  input  logic                 snp0_acready,
  output logic [39:0]          snp0_acaddr,
  output logic [3:0]           snp0_acsnoop,
  output logic [2:0]           snp0_acprot,
  input  logic                 snp0_crvalid,
  output logic                 snp0_crready,
  input  logic [4:0]           snp0_crresp,
  input  logic                 snp0_cdvalid,
  output logic                 snp0_cdready,
  input  logic [127:0]         snp0_cddata,
  input  logic                 snp0_cdlast,

  // Port 1 pins
  output logic                 snp1_acvalid,
  input  logic                 snp1_acready,
  output logic [39:0]          snp1_acaddr,
  output logic [3:0]           snp1_acsnoop,
  output logic [2:0]           snp1_acprot,
  input  logic                 snp1_crvalid,
  output logic                 snp1_crready,
  input  logic [4:0]           snp1_crresp,
  input  logic                 snp1_cdvalid,
  output logic                 snp1_cdready,
  input  logic [127:0]         snp1_cddata,
  input  logic                 snp1_cdlast,

  // Ingress side, port 0
  input  logic                 ingress0_acvalid,
  output logic                 ingress0_acready,
  input  logic [39:0]          ingress0_acaddr,
  input  logic [3:0]           ingress0_acsnoop,
  input  logic [2:0]           ingress0_acprot,
  output logic                 ingress0_crvalid,
  input  logic                 ingress0_crready,
  output logic [4:0]           ingress0_crresp,

  // Ingress side, port 1
  input  logic                 ingress1_acvalid,
  output logic                 ingress1_acready,
  input  logic [39:0]          ingress1_acaddr,
  input  logic [3:0]           ingress1_acsnoop,
  input  logic [2:0]           ingress1_acprot,
  output logic                 ingress1_crvalid,
  input  logic                 ingress1_crready,
  output logic [4:0]           ingress1_crresp,

  // Tags at AC issue
  input  logic                 sdt0_valid,
  input  logic [TAG_W-1:0]     sdt0_tag,
  input  logic                 sdt1_valid,
  input  logic [TAG_W-1:0]     sdt1_tag,

  // Dirty data to the banks
  output logic [NUM_BANKS-1:0] sd_valid,
  output logic [ENTRY_W-1:0]   sd_entry,
  output logic [1:0]           sd_row,
  output logic [DATA_W-1:0]    sd_data
);

  // Only the line address, the MakeInvalid bit of the opcode and the
  // protection travel through the slice. The ingress ties the offset and the
  // other opcode bits, and a tied partition output has no timing arc.
  localparam int AC_W = 34 + 1 + 3;
  localparam int CR_W = 5;
  localparam int CD_W = DATA_W + TAG_W + 3;

  logic              force_open;
  logic              root_enable;
  logic              root_clk;
  logic [1:0]        ac_room;
  logic [1:0]        ac_busy;
  logic [1:0]        cr_busy;
  logic [1:0]        cd_busy;
  logic [1:0]        ac_empty;
  logic [1:0]        cr_empty;
  logic [1:0]        cd_empty;
  logic [1:0]        ac_taken;
  logic [1:0]        cr_taken;
  logic [1:0]        cd_taken;
  logic [1:0]        cd_open;
  logic [1:0]        tags_empty;
  logic              router_busy;
  logic [AC_W-1:0]   ac0_out;
  logic [AC_W-1:0]   ac1_out;
  logic [TAG_W-1:0]  cd0_tag;
  logic [TAG_W-1:0]  cd1_tag;
  logic              cd0_dirty;
  logic              cd1_dirty;
  logic [1:0]        cd0_row;
  logic [1:0]        cd1_row;
  logic [CD_W-1:0]   beat0;
  logic [CD_W-1:0]   beat1;
  logic              beat0_valid;
  logic              beat1_valid;
  logic              beat0_ready;
  logic              beat1_ready;

  assign force_open = ~rst_n;

  // --------------------------------------------------------------------------
  // Root clock gate
  // --------------------------------------------------------------------------

  // Also open in the cycle before reset, for the slices' pin-side flops
  assign root_enable = (|ac_busy) | (|cr_busy) | (|cd_busy) | router_busy |
                       sdt0_valid | sdt1_valid | ~rst_next_n;

  iocb_clock_gate u_root_gate (
    .clk        (clk),
    .enable     (root_enable),
    .test_mode  (test_mode),
    .force_open (force_open),
    .gated_clk  (root_clk)
  );

  // --------------------------------------------------------------------------
  // Port 0 slices
  // --------------------------------------------------------------------------

  iocb_port_slice #(
    .WIDTH (AC_W)
  ) u_snp0_ac_slice (
    .clk        (root_clk),
    .rst_n      (rst_n),
    .rst_next_n (rst_next_n),
    .test_mode  (test_mode),
    .force_open (force_open),
    .accept     (ac_room[0]),
    .in_valid   (ingress0_acvalid),
    .in_ready   (ingress0_acready),
    .in_data    ({ingress0_acaddr[39:6], ingress0_acsnoop[2], ingress0_acprot}),
    .out_valid  (snp0_acvalid),
    .out_ready  (snp0_acready),
    .out_data   (ac0_out),
    .busy       (ac_busy[0]),
    .empty      (ac_empty[0])
  );

  assign snp0_acaddr  = {ac0_out[AC_W-1 -: 34], 6'b0};
  assign snp0_acsnoop = {1'b1, ac0_out[3], 2'b01};
  assign snp0_acprot  = ac0_out[2:0];

  iocb_port_slice #(
    .WIDTH (CR_W)
  ) u_snp0_cr_slice (
    .clk        (root_clk),
    .rst_n      (rst_n),
    .rst_next_n (rst_next_n),
    .test_mode  (test_mode),
    .force_open (force_open),
    .accept     (1'b1),
    .in_valid   (snp0_crvalid),
    .in_ready   (snp0_crready),
    .in_data    (snp0_crresp),
    .out_valid  (ingress0_crvalid),
    .out_ready  (ingress0_crready),
    .out_data   (ingress0_crresp),
    .busy       (cr_busy[0]),
    .empty      (cr_empty[0])
  );

  iocb_port_slice #(
    .WIDTH (CD_W)
  ) u_snp0_cd_slice (
    .clk        (root_clk),
    .rst_n      (rst_n),
    .rst_next_n (rst_next_n),
    .test_mode  (test_mode),
    .force_open (force_open),
    .accept     (cd_open[0]),
    .in_valid   (snp0_cdvalid),
    .in_ready   (snp0_cdready),
    .in_data    ({snp0_cddata, cd0_tag, cd0_dirty, cd0_row}),
    .out_valid  (beat0_valid),
    .out_ready  (beat0_ready),
    .out_data   (beat0),
    .busy       (cd_busy[0]),
    .empty      (cd_empty[0])
  );

  // --------------------------------------------------------------------------
  // Port 1 slices
  // --------------------------------------------------------------------------

  iocb_port_slice #(
    .WIDTH (AC_W)
  ) u_snp1_ac_slice (
    .clk        (root_clk),
    .rst_n      (rst_n),
    .rst_next_n (rst_next_n),
    .test_mode  (test_mode),
    .force_open (force_open),
    .accept     (ac_room[1]),
    .in_valid   (ingress1_acvalid),
    .in_ready   (ingress1_acready),
    .in_data    ({ingress1_acaddr[39:6], ingress1_acsnoop[2], ingress1_acprot}),
    .out_valid  (snp1_acvalid),
    .out_ready  (snp1_acready),
    .out_data   (ac1_out),
    .busy       (ac_busy[1]),
    .empty      (ac_empty[1])
  );

  assign snp1_acaddr  = {ac1_out[AC_W-1 -: 34], 6'b0};
  assign snp1_acsnoop = {1'b1, ac1_out[3], 2'b01};
  assign snp1_acprot  = ac1_out[2:0];

  iocb_port_slice #(
    .WIDTH (CR_W)
  ) u_snp1_cr_slice (
    .clk        (root_clk),
    .rst_n      (rst_n),
    .rst_next_n (rst_next_n),
    .test_mode  (test_mode),
    .force_open (force_open),
    .accept     (1'b1),
    .in_valid   (snp1_crvalid),
    .in_ready   (snp1_crready),
    .in_data    (snp1_crresp),
    .out_valid  (ingress1_crvalid),
    .out_ready  (ingress1_crready),
    .out_data   (ingress1_crresp),
    .busy       (cr_busy[1]),
    .empty      (cr_empty[1])
  );

  iocb_port_slice #(
    .WIDTH (CD_W)
  ) u_snp1_cd_slice (
    .clk        (root_clk),
    .rst_n      (rst_n),
    .rst_next_n (rst_next_n),
    .test_mode  (test_mode),
    .force_open (force_open),
    .accept     (cd_open[1]),
    .in_valid   (snp1_cdvalid),
    .in_ready   (snp1_cdready),
    .in_data    ({snp1_cddata, cd1_tag, cd1_dirty, cd1_row}),
    .out_valid  (beat1_valid),
    .out_ready  (beat1_ready),
    .out_data   (beat1),
    .busy       (cd_busy[1]),
    .empty      (cd_empty[1])
  );

  // --------------------------------------------------------------------------
  // Snoop data router
  // --------------------------------------------------------------------------

  assign ac_taken[0] = ingress0_acvalid & ingress0_acready;
  assign ac_taken[1] = ingress1_acvalid & ingress1_acready;
  assign cr_taken[0] = ingress0_crvalid & ingress0_crready;
  assign cr_taken[1] = ingress1_crvalid & ingress1_crready;
  assign cd_taken[0] = snp0_cdvalid & snp0_cdready;
  assign cd_taken[1] = snp1_cdvalid & snp1_cdready;

  iocb_snoop_router u_router (
    .clk         (root_clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .force_open  (force_open),
    .ac_taken    (ac_taken),
    .sdt0_valid  (sdt0_valid),
    .sdt0_tag    (sdt0_tag),
    .sdt1_valid  (sdt1_valid),
    .sdt1_tag    (sdt1_tag),
    .ac_room     (ac_room),
    .cr_taken    (cr_taken),
    .cr_transfer   ({ingress1_crresp[0], ingress0_crresp[0]}),
    .cr_pass_dirty ({ingress1_crresp[2], ingress0_crresp[2]}),
    .cd_taken    (cd_taken),
    .cd_last     ({snp1_cdlast, snp0_cdlast}),
    .cd_open     (cd_open),
    .cd0_tag     (cd0_tag),
    .cd0_dirty   (cd0_dirty),
    .cd0_row     (cd0_row),
    .cd1_tag     (cd1_tag),
    .cd1_dirty   (cd1_dirty),
    .cd1_row     (cd1_row),
    .beat0_valid (beat0_valid),
    .beat0_ready (beat0_ready),
    .beat0_data  (beat0[CD_W-1 -: DATA_W]),
    .beat0_tag   (beat0[TAG_W+2:3]),
    .beat0_dirty (beat0[2]),
    .beat0_row   (beat0[1:0]),
    .beat1_valid (beat1_valid),
    .beat1_ready (beat1_ready),
    .beat1_data  (beat1[CD_W-1 -: DATA_W]),
    .beat1_tag   (beat1[TAG_W+2:3]),
    .beat1_dirty (beat1[2]),
    .beat1_row   (beat1[1:0]),
    .sd_valid    (sd_valid),
    .sd_entry    (sd_entry),
    .sd_row      (sd_row),
    .sd_data     (sd_data),
    .tags_empty  (tags_empty),
    .busy        (router_busy)
  );

  // --------------------------------------------------------------------------
  // Idle status
  // --------------------------------------------------------------------------

  assign port_idle[0] = ingress_port_idle[0] & tags_empty[0] & cd_empty[0];
  assign port_idle[1] = ingress_port_idle[1] & tags_empty[1] & cd_empty[1];

  assign idle = (&ac_empty) & (&cr_empty) & (&cd_empty) & (&tags_empty) & ~(|sd_valid);

endmodule
