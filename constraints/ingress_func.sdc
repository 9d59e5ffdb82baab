# ============================================================================
# ingress_func.sdc
# Ingress constraints, functional mode
# ============================================================================

set ::sdc_mode func
source constraints/ingress.sdc
