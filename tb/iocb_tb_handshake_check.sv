// =============================================================================
// iocb_tb_handshake_check.sv : valid/ready channel rule checker
// =============================================================================

`timescale 1ns/1ps

module iocb_tb_handshake_check
  import iocb_tb_pkg::*;
#(
  parameter int    WIDTH       = 1,
  parameter string NAME        = "channel",
  parameter bit    CHECK_KNOWN = 1'b1
) (
  input logic             clk,
  input logic             enable,
  input logic             valid,
  input logic             ready,
  input logic [WIDTH-1:0] payload
);

  logic             waiting;
  logic [WIDTH-1:0] held;

  initial begin
    waiting = 1'b0;
    held = '0;
  end

  always @(posedge clk) begin
    if (!enable) begin
      waiting = 1'b0;
    end else begin
      if ($isunknown(valid))
        bench_error($sformatf("%s: valid is unknown", NAME));
      if (valid === 1'b1 && $isunknown(ready))
        bench_error($sformatf("%s: ready is unknown while valid", NAME));
      if (CHECK_KNOWN && valid === 1'b1 && $isunknown(payload))
        bench_error($sformatf("%s: payload unknown while valid (%h)", NAME, payload));
      if (waiting && valid !== 1'b1)
        bench_error($sformatf("%s: valid dropped before ready", NAME));
      if (waiting && valid === 1'b1 && payload !== held)
        bench_error($sformatf("%s: payload changed while waiting for ready (%h to %h)", NAME, held, payload));
      waiting = valid === 1'b1 && ready !== 1'b1;
      held = payload;
    end
  end

endmodule
