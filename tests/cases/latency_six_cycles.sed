# ============================================================================
# latency_six_cycles.sed
# Testbench log with one cycle over the latency limit
# ============================================================================

s/^FIGURE snoop_to_aw_max_cycles [0-9]*$/FIGURE snoop_to_aw_max_cycles 6/
