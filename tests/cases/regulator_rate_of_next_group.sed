# ============================================================================
# regulator_rate_of_next_group.sed
# Committed refill takes the next group's rate
# ============================================================================

# Edit of the final revision's ingress_meter.sv, line 386
s/turn_committed_step  = (LEVEL_W+1)'({committed_rate\[refill_turn_q\]/turn_committed_step  = (LEVEL_W+1)'({committed_rate[refill_turn_q + 2'd1]/
