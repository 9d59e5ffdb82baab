# ============================================================================
# iocb_top_remove.txt
# Hold buffers taken out in the top's routed ECO
# ============================================================================

# The top meets setup and hold as routed, so nothing is listed. A line names
# one buffer of the routed layout whose delay no path needs.
# buffer
