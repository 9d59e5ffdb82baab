# ============================================================================
# iocb_top_pins.txt
# Hold buffers of the top's routed ECO
# ============================================================================

# The layout closes hold in one pass since its margins were set from the
# measured correlation (runs/hold_correlation.rst), so nothing is listed.
# load pin                                   buffer              count
