// ============================================================================
// ingress_snoop.sv
// Snoop issue, response matching and bank updates
// ============================================================================

module ingress_snoop
  import iocb_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,
  input  logic                          force_open,

  // Acceptance
  input  logic                          accept,
  input  logic [TAG_W-1:0]              accept_tag,
  input  logic [ADDR_W-7:0]             accept_line,
  input  logic                          accept_full,
  input  logic [2:0]                    accept_prot,
  input  logic [1:0]                    snoop_en,
  output logic [1:0]                    ac_room,
  output logic                          auto_room,

  // Snoop port 0
  output logic                          snp0_acvalid,
  input  logic                          snp0_acready,
  output logic [ADDR_W-1:0]             snp0_acaddr,
  output logic [3:0]                    snp0_acsnoop,
  output logic [2:0]                    snp0_acprot,
  input  logic                          snp0_crvalid,
  output logic                          snp0_crready,
  input  logic [4:0]                    snp0_crresp,

  // Snoop port 1
  output logic                          snp1_acvalid,
  input  logic                          snp1_acready,
  output logic [ADDR_W-1:0]             snp1_acaddr,
  output logic [3:0]                    snp1_acsnoop,
  output logic [2:0]                    snp1_acprot,
  input  logic                          snp1_crvalid,
  output logic                          snp1_crready,
  input  logic [4:0]                    snp1_crresp,

  // Snoop data tags
  output logic                          sdt0_valid,
  output logic [TAG_W-1:0]              sdt0_tag,
  output logic                          sdt1_valid,
  output logic [TAG_W-1:0]              sdt1_tag,

  // Bank updates
  output logic [2*NUM_BANKS-1:0]        snp_valid,
  output logic [2*ENTRY_W-1:0]          snp_entry,
  output logic [1:0]                    snp_dirty,
  output logic [1:0]                    snp_error,

  output logic [1:0]                    port_idle,
  output logic                          busy
);

  localparam int TAGS = 1 << TAG_W;

  logic [1:0]             ac_ready_in;
  logic [1:0]             ac_valid_out;
  logic [1:0]             queue_idle;
  logic [1:0]             sdt_valid;
  logic [TAG_W-1:0]       sdt_tag     [2];
  logic [1:0]             cr_valid;
  logic [4:0]             cr_resp     [2];

  logic [TAG_W-1:0]       next_tag    [2];
  logic [1:0]             next_to_head;
  logic [1:0]             head_valid;
  logic [TAG_W-1:0]       head_tag    [2];
  logic [1:0]             order_empty;

  logic [1:0]             taken;
  logic [1:0]             taken_q;
  logic [TAG_W-1:0]       taken_tag_q [2];
  logic [1:0]             taken_dirty_q;
  logic [1:0]             taken_error_q;
  logic [1:0]             cr_dirty;
  logic [1:0]             cr_error;
  logic [1:0]             head_other_in;
  logic [1:0]             head_other_dirty;
  logic [1:0]             head_other_error;
  logic                   same_head;
  logic [TAG_W-1:0]       head_tag_next [2];
  logic [1:0]             head_valid_next;

  logic [TAGS-1:0]        resp_in [2];
  logic [TAGS-1:0]        resp_dirty;
  logic [TAGS-1:0]        resp_error;

  logic                   auto_valid;
  logic [TAG_W-1:0]       auto_tag;
  logic                   auto_set;
  logic                   lane0_fire;
  logic                   lane1_fire;
  logic                   lane1_auto;
  logic [TAG_W-1:0]       lane1_tag;

  // --------------------------------------------------------------------------
  // Port wiring
  // --------------------------------------------------------------------------

  assign ac_ready_in  = {snp1_acready, snp0_acready};
  assign snp0_acvalid = ac_valid_out[0];
  assign snp1_acvalid = ac_valid_out[1];
  assign cr_valid     = {snp1_crvalid, snp0_crvalid};
  assign cr_resp[0]   = snp0_crresp;
  assign cr_resp[1]   = snp1_crresp;
  assign snp0_crready = head_valid[0];
  assign snp1_crready = head_valid[1];
  assign sdt0_valid   = sdt_valid[0];
  assign sdt1_valid   = sdt_valid[1];
  assign sdt0_tag     = sdt_tag[0];
  assign sdt1_tag     = sdt_tag[1];

  // --------------------------------------------------------------------------
  // Issue queues
  // --------------------------------------------------------------------------

  ingress_ac_queue u_queue0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .force_open (force_open),
    .push       (accept & snoop_en[0]),
    .push_tag   (accept_tag),
    .push_line  (accept_line),
    .push_full  (accept_full),
    .push_prot  (accept_prot),
    .room       (ac_room[0]),
    .acvalid    (ac_valid_out[0]),
    .acready    (ac_ready_in[0]),
    .acaddr     (snp0_acaddr),
    .acsnoop    (snp0_acsnoop),
    .acprot     (snp0_acprot),
    .sdt_valid  (sdt_valid[0]),
    .sdt_tag    (sdt_tag[0]),
    .idle       (queue_idle[0])
  );

  ingress_ac_queue u_queue1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .force_open (force_open),
    .push       (accept & snoop_en[1]),
    .push_tag   (accept_tag),
    .push_line  (accept_line),
    .push_full  (accept_full),
    .push_prot  (accept_prot),
    .room       (ac_room[1]),
    .acvalid    (ac_valid_out[1]),
    .acready    (ac_ready_in[1]),
    .acaddr     (snp1_acaddr),
    .acsnoop    (snp1_acsnoop),
    .acprot     (snp1_acprot),
    .sdt_valid  (sdt_valid[1]),
    .sdt_tag    (sdt_tag[1]),
    .idle       (queue_idle[1])
  );

  // --------------------------------------------------------------------------
  // Outstanding snoops
  // --------------------------------------------------------------------------

  for (genvar n = 0; n < 2; n++) begin : g_order
    ingress_snoop_order #(
      .DEPTH (NUM_LINES)
    ) u_order (
      .clk          (clk),
      .rst_n        (rst_n),
      .push         (sdt_valid[n]),
      .push_tag     (sdt_tag[n]),
      .pop          (taken[n]),
      .next_tag     (next_tag[n]),
      .next_to_head (next_to_head[n]),
      .head_valid   (head_valid[n]),
      .head_tag     (head_tag[n]),
      .empty        (order_empty[n])
    );

    assign taken[n]    = cr_valid[n] & head_valid[n];
    assign cr_dirty[n] = cr_resp[n][0] & cr_resp[n][2];
    assign cr_error[n] = cr_resp[n][1];
    assign port_idle[n] = queue_idle[n] & order_empty[n];
  end

  // --------------------------------------------------------------------------
  // Response table
  // --------------------------------------------------------------------------

  // Answers are written one cycle late to keep the CR inputs off the table
  // fan-out. The head lookup below bypasses both the current and the
  // previous cycle's answers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_q <= 2'b00;
    end else begin
      taken_q <= taken;
    end
  end

  always_ff @(posedge clk) begin
    taken_tag_q[0] <= head_tag[0];
    taken_tag_q[1] <= head_tag[1];
    taken_dirty_q  <= cr_dirty;
    taken_error_q  <= cr_error;
  end

  // A line's flags are cleared when it is accepted. A disabled port is
  // marked as answered right away. Tags whose entry lies past the last line
  // of a bank are never issued and read as zero.
  for (genvar t = 0; t < TAGS; t++) begin : g_tag
    if ((t % (1 << ENTRY_W)) < LINES_PER_BANK) begin : g_line
      logic init_here;
      logic resp0_here;
      logic resp1_here;

      assign init_here  = accept & (accept_tag == TAG_W'(t));
      assign resp0_here = taken_q[0] & (taken_tag_q[0] == TAG_W'(t));
      assign resp1_here = taken_q[1] & (taken_tag_q[1] == TAG_W'(t));

      always_ff @(posedge clk) begin
        if (init_here) begin
          resp_in[0][t] <= !snoop_en[0];
          resp_in[1][t] <= !snoop_en[1];
          resp_dirty[t] <= 1'b0;
          resp_error[t] <= 1'b0;
        end else begin
          resp_in[0][t] <= resp_in[0][t] | resp0_here;
          resp_in[1][t] <= resp_in[1][t] | resp1_here;
          resp_dirty[t] <= resp_dirty[t] | (resp0_here & taken_dirty_q[0]) | (resp1_here & taken_dirty_q[1]);
          resp_error[t] <= resp_error[t] | (resp0_here & taken_error_q[0]) | (resp1_here & taken_error_q[1]);
        end
      end
    end else begin : g_none
      assign resp_in[0][t] = 1'b0;
      assign resp_in[1][t] = 1'b0;
      assign resp_dirty[t] = 1'b0;
      assign resp_error[t] = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Head flags
  // --------------------------------------------------------------------------

  // Each head carries the other port's answer for its tag, read from the
  // table when the tag moves up from the next stage.
  for (genvar n = 0; n < 2; n++) begin : g_head
    localparam int M = 1 - n;
    logic bypass;
    logic late_bypass;

    assign bypass             = taken[M] & (head_tag[M] == next_tag[n]);
    assign late_bypass        = taken_q[M] & (taken_tag_q[M] == next_tag[n]);
    assign head_tag_next[n]   = next_to_head[n] ? next_tag[n] : head_tag[n];
    assign head_valid_next[n] = next_to_head[n] | (head_valid[n] & !taken[n]);

    always_ff @(posedge clk) begin
      if (next_to_head[n]) begin
        head_other_in[n]    <= resp_in[M][next_tag[n]] | bypass | late_bypass;
        head_other_dirty[n] <= resp_dirty[next_tag[n]] | (bypass & cr_dirty[M]) | (late_bypass & taken_dirty_q[M]);
        head_other_error[n] <= resp_error[next_tag[n]] | (bypass & cr_error[M]) | (late_bypass & taken_error_q[M]);
      end else if (same_head & taken[M]) begin
        head_other_in[n]    <= 1'b1;
        head_other_dirty[n] <= head_other_dirty[n] | cr_dirty[M];
        head_other_error[n] <= head_other_error[n] | cr_error[M];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      same_head <= 1'b0;
    end else begin
      same_head <= (head_valid_next == 2'b11) & (head_tag_next[0] == head_tag_next[1]);
    end
  end

  // --------------------------------------------------------------------------
  // Both ports disabled
  // --------------------------------------------------------------------------

  assign auto_set  = accept & (snoop_en == 2'b00);
  assign auto_room = !auto_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      auto_valid <= 1'b0;
    end else if (auto_set) begin
      auto_valid <= 1'b1;
    end else if (lane1_auto) begin
      auto_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (auto_set) begin
      auto_tag <= accept_tag;
    end
  end

  // --------------------------------------------------------------------------
  // Bank update lanes
  // --------------------------------------------------------------------------

  // When both ports answer the same tag in one cycle, lane 0 carries it and
  // lane 1 stays idle. The automatic completion takes lane 1 when it is free.
  assign lane0_fire = taken[0] & (head_other_in[0] | (same_head & taken[1]));
  assign lane1_fire = taken[1] & head_other_in[1];
  assign lane1_auto = auto_valid & !lane1_fire;
  assign lane1_tag  = lane1_fire ? head_tag[1] : auto_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snp_valid <= '0;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        snp_valid[2*b]   <= lane0_fire & (head_tag[0][TAG_W-1 -: 2] == b[1:0]);
        snp_valid[2*b+1] <= (lane1_fire | lane1_auto) & (lane1_tag[TAG_W-1 -: 2] == b[1:0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    snp_entry[0 +: ENTRY_W]       <= head_tag[0][ENTRY_W-1:0];
    snp_entry[ENTRY_W +: ENTRY_W] <= lane1_tag[ENTRY_W-1:0];
    snp_dirty[0]                  <= cr_dirty[0] | head_other_dirty[0] | (same_head & taken[1] & cr_dirty[1]);
    snp_error[0]                  <= cr_error[0] | head_other_error[0] | (same_head & taken[1] & cr_error[1]);
    snp_dirty[1]                  <= lane1_fire & (cr_dirty[1] | head_other_dirty[1]);
    snp_error[1]                  <= lane1_fire & (cr_error[1] | head_other_error[1]);
  end

  // --------------------------------------------------------------------------
  // Activity
  // --------------------------------------------------------------------------

  assign busy = auto_valid | (snp_valid != '0) | (taken_q != 2'b00) | !port_idle[0] | !port_idle[1];

endmodule
