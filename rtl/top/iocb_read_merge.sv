// ============================================================================
// iocb_read_merge.sv
// Merge of two bank read buses
// ============================================================================

module iocb_read_merge #(
  parameter int WIDTH = 145
) (
  input  logic             valid_a,
  input  logic [WIDTH-1:0] data_a,
  input  logic             valid_b,
  input  logic [WIDTH-1:0] data_b,
  output logic             valid,
  output logic [WIDTH-1:0] data
);

  // Only one line is read at a time, so at most one side is valid
  assign valid = valid_a | valid_b;
  assign data  = ({WIDTH{valid_a}} & data_a) | ({WIDTH{valid_b}} & data_b);

endmodule
