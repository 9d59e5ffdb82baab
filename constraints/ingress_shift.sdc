# ============================================================================
# ingress_shift.sdc
# Ingress constraints, scan shift mode
# ============================================================================

set ::sdc_mode shift
source constraints/ingress.sdc
