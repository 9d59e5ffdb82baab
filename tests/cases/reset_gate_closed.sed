# ============================================================================
# reset_gate_closed.sed
# Clock gates no longer forced open by reset
# ============================================================================

s/\.SE *(test_mode | force_open)/.SE   (test_mode)/
