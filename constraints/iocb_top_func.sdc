# ============================================================================
# iocb_top_func.sdc
# Bridge top constraints, functional mode
# ============================================================================

set ::sdc_mode func
source constraints/iocb_top.sdc
