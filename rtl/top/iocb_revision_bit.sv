// ============================================================================
// iocb_revision_bit.sv
// Metal-programmable bit of the ID register
// ============================================================================

module iocb_revision_bit #(
  parameter logic VALUE = 1'b0
) (
  output logic value
);

  logic high;
  logic low;

  // Both ties are kept and placed side by side, so that a change of metal
  // and vias alone moves the bit from one to the other
  (* keep *)
  TIEHIx1_ASAP7_75t_R u_tie_high (
    .H (high)
  );

  (* keep *)
  TIELOx1_ASAP7_75t_R u_tie_low (
    .L (low)
  );

  assign value = VALUE ? high : low;

endmodule
