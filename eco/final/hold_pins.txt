# ============================================================================
# hold_pins.txt
# Hold buffers of the final top's routed ECO
# ============================================================================

# The core reset's first synchronizer stage is clocked 78 ps after the mean
# arrival in the final top, and its pin input missed hold in shift mode by
# 35.7 ps at SS and 21.4 ps at FF (own check flat_timing).
# load pin                                   buffer              count
u_core_reset_sync.u_sync.stage1$_DFF_P_/D   BUFx2_ASAP7_75t_R   4
