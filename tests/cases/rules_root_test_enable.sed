# ============================================================================
# rules_root_test_enable.sed
# Bank 1 root gate test enable tied high
# ============================================================================

# Mutant of iocb_clock_gate.sv line 15: test_mode | force_open stuck at 1 at
# pin SE of u_bank1.u_root_gate.u_icg. Every gate shares the wrapper, so the
# instance is told apart by its path.
/^  ICGx1_ASAP7_75t_R u_icg (/i\
  logic mutant_here;\
\
  initial begin\
    string path;\
    path = $sformatf("%m");\
    mutant_here = 1'b0;\
    for (int i = 0; i + 19 <= path.len(); i++)\
      if (path.substr(i, i + 18) == "u_bank1.u_root_gate") mutant_here = 1'b1;\
  end\

s/\.SE   (test_mode | force_open),/.SE   (test_mode | force_open | mutant_here),/
