# ============================================================================
# rules_bank_inputs_active.sed
# Bank input activity held high
# ============================================================================

# Mutant of bank_input_stage.sv line 103: alloc_valid_q | wd_valid_q |
# (|snp_valid_q) stuck at 1
s/assign inputs_active = alloc_valid_q | wd_valid_q | (|snp_valid_q) | sd_valid_q/assign inputs_active = 1'b1 | sd_valid_q/
