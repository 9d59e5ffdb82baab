# ============================================================================
# route_nets.txt
# Nets of the final top routed again by its ECO
# ============================================================================

