# ============================================================================
# hold_pins_7cff5ea.txt
# Hold buffers of the final top's routed ECO for the layouts of commit 7cff5ea
# ============================================================================

# Not read by the build. This list fits the final top laid out at commit
# 7cff5ea, where it was eco/final/hold_pins.txt up to commit 1b38dc9 and
# made flat hold at FF +3.996 ps (runs r14, runs/drc_gaps.rst). Check out
# 1b38dc9 to lay that top out with it.
# load pin                                            buffer              count
u_north.u_snp0_cr_slice.main_valid$_DFF_P_/D          BUFx2_ASAP7_75t_R   2
u_east.u_arbiter.beat_sent_q$_SDFF_PP0_/D             BUFx2_ASAP7_75t_R   1
u_east.u_aw_slice.main_valid$_DFF_P_/D                BUFx2_ASAP7_75t_R   1
u_east.u_w_buffer.head_valid$_SDFF_PP0_/D             BUFx2_ASAP7_75t_R   1
u_north.u_snp0_cr_slice.skid_valid$_DFF_P_/D          BUFx2_ASAP7_75t_R   1
u_east.u_aw_slice.skid_valid$_DFF_P_/D                BUFx2_ASAP7_75t_R   1
u_east.u_aw_slice.ready_q$_SDFF_PP0_/D                BUFx2_ASAP7_75t_R   1
