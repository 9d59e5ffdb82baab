// ============================================================================
// bank_line_ram.sv
// Line storage, two register-file macros side by side
// ============================================================================

module bank_line_ram
  import iocb_pkg::*;
#(
  parameter int LINES = LINES_PER_BANK,
  parameter int ROW_W = (LINES > 16) ? 7 : 6
) (
  input  logic              clk,
  input  logic              test_mode,
  input  logic              gate_force,

  input  logic              write_valid,
  input  logic [ROW_W-1:0]  write_row,
  input  logic [DATA_W-1:0] write_data,
  input  logic [STRB_W-1:0] write_bytes,

  input  logic              read_valid,
  input  logic [ROW_W-1:0]  read_row,
  output logic [DATA_W-1:0] read_data
);

  localparam int HALF_W     = DATA_W / 2;
  localparam int HALF_BYTES = STRB_W / 2;

  logic [DATA_W-1:0] write_mask;
  logic              write_low;
  logic              write_high;
  logic              wclk_low;
  logic              wclk_high;
  logic              rclk_low;
  logic              rclk_high;

  // ---------------------------------------------------------------------------
  // Byte enables to bit mask
  // ---------------------------------------------------------------------------

  for (genvar b = 0; b < STRB_W; b++) begin : g_byte
    assign write_mask[8*b +: 8] = {8{write_bytes[b]}};
  end

  // A half with no byte enabled keeps its write clock stopped
  assign write_low  = write_valid & (|write_bytes[HALF_BYTES-1:0]);
  assign write_high = write_valid & (|write_bytes[STRB_W-1:HALF_BYTES]);

  // ---------------------------------------------------------------------------
  // Macro clock gates
  // ---------------------------------------------------------------------------

  iocb_clock_gate u_wclk_low_gate (
    .clk        (clk),
    .enable     (write_low),
    .test_mode  (test_mode),
    .force_open (gate_force),
    .gated_clk  (wclk_low)
  );

  iocb_clock_gate u_wclk_high_gate (
    .clk        (clk),
    .enable     (write_high),
    .test_mode  (test_mode),
    .force_open (gate_force),
    .gated_clk  (wclk_high)
  );

  iocb_clock_gate u_rclk_low_gate (
    .clk        (clk),
    .enable     (read_valid),
    .test_mode  (test_mode),
    .force_open (gate_force),
    .gated_clk  (rclk_low)
  );

  iocb_clock_gate u_rclk_high_gate (
    .clk        (clk),
    .enable     (read_valid),
    .test_mode  (test_mode),
    .force_open (gate_force),
    .gated_clk  (rclk_high)
  );

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------

  if (LINES > 16) begin : g_deep

    fakeregfile_128x64 u_ram_low (
      .rdata_out (read_data[HALF_W-1:0]),
      .raddr_in  (read_row),
      .ren_in    (read_valid),
      .rclk      (rclk_low),
      .wdata_in  (write_data[HALF_W-1:0]),
      .waddr_in  (write_row),
      .wen_in    (write_low),
      .wclk      (wclk_low),
      .wmask_in  (write_mask[HALF_W-1:0])
    );

    fakeregfile_128x64 u_ram_high (
      .rdata_out (read_data[DATA_W-1:HALF_W]),
      .raddr_in  (read_row),
      .ren_in    (read_valid),
      .rclk      (rclk_high),
      .wdata_in  (write_data[DATA_W-1:HALF_W]),
      .waddr_in  (write_row),
      .wen_in    (write_high),
      .wclk      (wclk_high),
      .wmask_in  (write_mask[DATA_W-1:HALF_W])
    );

  end else begin : g_shallow

    fakeregfile_64x64 u_ram_low (
      .rdata_out (read_data[HALF_W-1:0]),
      .raddr_in  (read_row),
      .ren_in    (read_valid),
      .rclk      (rclk_low),
      .wdata_in  (write_data[HALF_W-1:0]),
      .waddr_in  (write_row),
      .wen_in    (write_low),
      .wclk      (wclk_low),
      .wmask_in  (write_mask[HALF_W-1:0])
    );

    fakeregfile_64x64 u_ram_high (
      .rdata_out (read_data[DATA_W-1:HALF_W]),
      .raddr_in  (read_row),
      .ren_in    (read_valid),
      .rclk      (rclk_high),
      .wdata_in  (write_data[DATA_W-1:HALF_W]),
      .waddr_in  (write_row),
      .wen_in    (write_high),
      .wclk      (wclk_high),
      .wmask_in  (write_mask[DATA_W-1:HALF_W])
    );

  end

endmodule
