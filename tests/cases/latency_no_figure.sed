# ============================================================================
# latency_no_figure.sed
# Testbench log without its latency figure
# ============================================================================

/^FIGURE snoop_to_aw_max_cycles /d
