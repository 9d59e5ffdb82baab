# ============================================================================
# iocb_top_pins.txt
# Hold buffers of the top's routed ECO
# ============================================================================

# The core reset's first synchronizer stage missed hold in shift mode at FF
# by 1.1 ps in the base top of run base-24-d (own check flat_timing).
# load pin                                   buffer              count
u_core_reset_sync.u_sync.stage1$_DFF_P_/D   BUFx2_ASAP7_75t_R   2
