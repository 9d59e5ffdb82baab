# ============================================================================
# regulator_excess_doubled.sed
# Excess bucket refilled with eight cycles of its rate
# ============================================================================

# Edit of the final revision's ingress_meter.sv, lines 387 and 413
s/turn_excess_step     = (LEVEL_W+1)'({excess_rate\[refill_turn_q\], 2'b00})/turn_excess_step     = (LEVEL_W+1)'({excess_rate[refill_turn_q], 3'b000})/
s/request_excess_step    = request_turn ? (LEVEL_W+1)'({selected_excess_rate, 2'b00})/request_excess_step    = request_turn ? (LEVEL_W+1)'({selected_excess_rate, 3'b000})/
