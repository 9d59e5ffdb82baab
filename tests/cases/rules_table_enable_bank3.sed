# ============================================================================
# rules_table_enable_bank3.sed
# Entry table gate enable held high in bank 3
# ============================================================================

# Mutant of bank_entry_table.sv line 138: beat_write stuck at 1 in
# alloc_valid_q | beat_write, in u_bank3 alone. The banks share one module,
# so the instance is told apart by its path.
/^  assign table_enable = /i\
  logic mutant_here;\
\
  initial begin\
    string path;\
    path = $sformatf("%m");\
    mutant_here = 1'b0;\
    for (int i = 0; i + 7 <= path.len(); i++)\
      if (path.substr(i, i + 6) == "u_bank3") mutant_here = 1'b1;\
  end\

s/assign table_enable = alloc_valid_q | beat_write | /assign table_enable = alloc_valid_q | (beat_write | mutant_here) | /
