# ============================================================================
# remove_buffers.txt
# Hold buffers taken out in the final top's routed ECO
# ============================================================================

# The final top meets setup and hold as routed, so nothing is listed.
# buffer
