# ============================================================================
# hold_pins.txt
# Hold buffers of the final top's routed ECO
# ============================================================================

# The final top closes hold in one pass since the top's margins were set
# from the measured correlation (runs/hold_correlation.rst), so nothing is
# listed. The three rounds of buffers that stood here before are recorded
# in that run record.
# load pin                                   buffer              count
