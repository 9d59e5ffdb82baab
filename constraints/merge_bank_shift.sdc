# ============================================================================
# merge_bank_shift.sdc
# Merge bank constraints, scan shift mode
# ============================================================================

set ::sdc_mode shift
source constraints/merge_bank.sdc
