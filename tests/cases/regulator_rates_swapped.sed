# ============================================================================
# regulator_rates_swapped.sed
# Committed bucket refilled at the excess rate
# ============================================================================

# Edit of the final revision's ingress_meter.sv, lines 386 and 412
s/turn_committed_step  = (LEVEL_W+1)'({committed_rate\[refill_turn_q\]/turn_committed_step  = (LEVEL_W+1)'({excess_rate[refill_turn_q]/
s/request_committed_step = request_turn ? (LEVEL_W+1)'({selected_committed_rate/request_committed_step = request_turn ? (LEVEL_W+1)'({selected_excess_rate/
