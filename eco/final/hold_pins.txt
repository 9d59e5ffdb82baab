# ============================================================================
# hold_pins.txt
# Hold buffers of the final top's routed ECO
# ============================================================================

# The core reset's first synchronizer stage is clocked 78 ps after the mean
# arrival in the final top, and its pin input missed hold in shift mode by
# 35.7 ps at SS and 21.4 ps at FF (own check flat_timing).
#
# The final top of run final-24-d missed hold at FF by 0.9 ps in flat timing
# (own check flat_timing, func and shift), at 16 registers of the south
# write slice fed from s_wdata. Each register input of that layout with
# less than 2 ps of flat hold slack at FF gets one BUFx2: 38 pins, 37 of
# the write slice's data register and one of the south AW length.
#
# Laid out again on the abstracts with the notch behind each pin (run
# final-24-e), the final top with those 39 entries missed flat hold at FF by
# 0.047 ps at the write slice's skid register; every register input there
# with less than 2 ps gets one BUFx2 more: 10 pins, 9 of the write slice's
# skid register and one of the AW slice's.
# load pin                                   buffer              count
u_core_reset_sync.u_sync.stage1$_DFF_P_/D   BUFx2_ASAP7_75t_R   4
u_south.aw_len_q[1]$_DFF_P_/D   BUFx2_ASAP7_75t_R   1
u_south.u_w_slice.main_data[105]$_DFF_P_/D   BUFx2_ASAP7_75t_R   1
u_south.u_w_slice.main_data[109]$_DFF_P_/D   BUFx2_ASAP7_75t_R   1
u_south.u_w_slice.main_data[110]$_DFF_P_/D   BUFx2_ASAP7_75t_R   1
u_south.u_w_slice.main_data[111]$_DFF_P_/D   BUFx2_ASAP7_75t_R   1
u_south.u_w_slice.main_data[117]$_DFF_P_/D   BUFx2_ASAP7_75t_R   1
u_south.u_w_slice.main_data[119]$_DFF_P_/D   BUFx2_ASAP7_75t_R   1
u_south.u_w_slice.main_data[120]$_DFF_P_/D   BUFx2_ASAP7_75t_R   1
u_south.u_w_slice.main_data[121]$_DFF_P_/D   BUFx2_ASAP7_75t_R   1
u_south.u_w_slice.main_data[124]$_DFF_P_/D   BUFx2_ASAP7_75t_R   1
u_south.u_w_slice.main_data[12]$_DFF_P_/D   BUFx2_ASAP7_75t_R   1
u_south.u_w_slice.main_data[130]$_DFF_P_/D   BUFx2_ASAP7_75t_R   1
u_south.u_w_slice.main_data[132]$_DFF_P_/D   BUFx2_ASAP7_75t_R   1
u_south.u_w_slice.main_data[133]$_DFF_P_/D   BUFx2_ASAP7_75t_R   1
u_south.u_w_slice.main_data[135]$_DFF_P_/D   BUFx2_ASAP7_75t_R   1
u_south.u_w_slice.main_data[142]$_DFF_P_/D   BUFx2_ASAP7_75t_R   1
u_south.u_w_slice.main_data[143]$_DFF_P_/D   BUFx2_ASAP7_75t_R   1
u_south.u_w_slice.main_data[16]$_DFF_P_/D   BUFx2_ASAP7_75t_R   1
u_south.u_w_slice.main_data[18]$_DFF_P_/D   BUFx2_ASAP7_75t_R   1
u_south.u_w_slice.main_data[1]$_DFF_P_/D   BUFx2_ASAP7_75t_R   1
u_south.u_w_slice.main_data[22]$_DFF_P_/D   BUFx2_ASAP7_75t_R   1
u_south.u_w_slice.main_data[23]$_DFF_P_/D   BUFx2_ASAP7_75t_R   1
u_south.u_w_slice.main_data[2]$_DFF_P_/D   BUFx2_ASAP7_75t_R   1
u_south.u_w_slice.main_data[36]$_DFF_P_/D   BUFx2_ASAP7_75t_R   1
u_south.u_w_slice.main_data[42]$_DFF_P_/D   BUFx2_ASAP7_75t_R   1
u_south.u_w_slice.main_data[46]$_DFF_P_/D   BUFx2_ASAP7_75t_R   1
u_south.u_w_slice.main_data[47]$_DFF_P_/D   BUFx2_ASAP7_75t_R   1
u_south.u_w_slice.main_data[48]$_DFF_P_/D   BUFx2_ASAP7_75t_R   1
u_south.u_w_slice.main_data[50]$_DFF_P_/D   BUFx2_ASAP7_75t_R   1
u_south.u_w_slice.main_data[62]$_DFF_P_/D   BUFx2_ASAP7_75t_R   1
u_south.u_w_slice.main_data[70]$_DFF_P_/D   BUFx2_ASAP7_75t_R   1
u_south.u_w_slice.main_data[77]$_DFF_P_/D   BUFx2_ASAP7_75t_R   1
u_south.u_w_slice.main_data[80]$_DFF_P_/D   BUFx2_ASAP7_75t_R   1
u_south.u_w_slice.main_data[82]$_DFF_P_/D   BUFx2_ASAP7_75t_R   1
u_south.u_w_slice.main_data[89]$_DFF_P_/D   BUFx2_ASAP7_75t_R   1
u_south.u_w_slice.main_data[96]$_DFF_P_/D   BUFx2_ASAP7_75t_R   1
u_south.u_w_slice.main_data[97]$_DFF_P_/D   BUFx2_ASAP7_75t_R   1
u_south.u_w_slice.main_data[98]$_DFF_P_/D   BUFx2_ASAP7_75t_R   1
u_south.u_aw_slice.skid_data[18]$_DFF_P_/D   BUFx2_ASAP7_75t_R   1
u_south.u_w_slice.skid_data[101]$_DFF_P_/D   BUFx2_ASAP7_75t_R   1
u_south.u_w_slice.skid_data[125]$_DFF_P_/D   BUFx2_ASAP7_75t_R   1
u_south.u_w_slice.skid_data[126]$_DFF_P_/D   BUFx2_ASAP7_75t_R   1
u_south.u_w_slice.skid_data[20]$_DFF_P_/D   BUFx2_ASAP7_75t_R   1
u_south.u_w_slice.skid_data[44]$_DFF_P_/D   BUFx2_ASAP7_75t_R   1
u_south.u_w_slice.skid_data[48]$_DFF_P_/D   BUFx2_ASAP7_75t_R   1
u_south.u_w_slice.skid_data[52]$_DFF_P_/D   BUFx2_ASAP7_75t_R   1
u_south.u_w_slice.skid_data[71]$_DFF_P_/D   BUFx2_ASAP7_75t_R   1
u_south.u_w_slice.skid_data[95]$_DFF_P_/D   BUFx2_ASAP7_75t_R   1
#
# The final top's sign-off extraction read these input paths about 2.5 ps
# shorter than the flow's own: with it, flat hold at FF was -0.607 ps at the
# write slice's skid register. One BUFx2 more ahead of each register input
# with less than 3 ps on those parasitics: 17 pins, 12 of the AW slice's
# skid register and 5 of the write slice's.
u_south.u_aw_slice.skid_data[11]$_DFF_P_/D   BUFx2_ASAP7_75t_R   1
u_south.u_aw_slice.skid_data[15]$_DFF_P_/D   BUFx2_ASAP7_75t_R   1
u_south.u_aw_slice.skid_data[47]$_DFF_P_/D   BUFx2_ASAP7_75t_R   1
u_south.u_aw_slice.skid_data[49]$_DFF_P_/D   BUFx2_ASAP7_75t_R   1
u_south.u_aw_slice.skid_data[51]$_DFF_P_/D   BUFx2_ASAP7_75t_R   1
u_south.u_aw_slice.skid_data[55]$_DFF_P_/D   BUFx2_ASAP7_75t_R   1
u_south.u_aw_slice.skid_data[58]$_DFF_P_/D   BUFx2_ASAP7_75t_R   1
u_south.u_aw_slice.skid_data[59]$_DFF_P_/D   BUFx2_ASAP7_75t_R   1
u_south.u_aw_slice.skid_data[67]$_DFF_P_/D   BUFx2_ASAP7_75t_R   1
u_south.u_aw_slice.skid_data[71]$_DFF_P_/D   BUFx2_ASAP7_75t_R   1
u_south.u_aw_slice.skid_data[72]$_DFF_P_/D   BUFx2_ASAP7_75t_R   1
u_south.u_aw_slice.skid_data[75]$_DFF_P_/D   BUFx2_ASAP7_75t_R   1
u_south.u_w_slice.skid_data[0]$_DFF_P_/D   BUFx2_ASAP7_75t_R   1
u_south.u_w_slice.skid_data[37]$_DFF_P_/D   BUFx2_ASAP7_75t_R   1
u_south.u_w_slice.skid_data[38]$_DFF_P_/D   BUFx2_ASAP7_75t_R   1
u_south.u_w_slice.skid_data[39]$_DFF_P_/D   BUFx2_ASAP7_75t_R   1
u_south.u_w_slice.skid_data[6]$_DFF_P_/D   BUFx2_ASAP7_75t_R   1
