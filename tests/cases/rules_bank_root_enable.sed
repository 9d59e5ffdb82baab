# ============================================================================
# rules_bank_root_enable.sed
# Bank root gate enable held high
# ============================================================================

# Mutant of merge_bank.sv line 106: inputs_active | table_busy stuck at 1
s/assign root_enable = inputs_active | table_busy | select_busy/assign root_enable = 1'b1 | select_busy/
