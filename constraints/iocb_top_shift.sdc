# ============================================================================
# iocb_top_shift.sdc
# Bridge top constraints, scan shift mode
# ============================================================================

set ::sdc_mode shift
source constraints/iocb_top.sdc
