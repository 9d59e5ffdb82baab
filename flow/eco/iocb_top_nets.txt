# ============================================================================
# iocb_top_nets.txt
# Nets of the top routed again by its ECO
# ============================================================================

