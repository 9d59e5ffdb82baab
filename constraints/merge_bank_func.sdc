# ============================================================================
# merge_bank_func.sdc
# Merge bank constraints, functional mode
# ============================================================================

set ::sdc_mode func
source constraints/merge_bank.sdc
