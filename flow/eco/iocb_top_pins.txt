# ============================================================================
# iocb_top_pins.txt
# Hold buffers of the top's routed ECO
# ============================================================================

# load pin                                   buffer              count
