# ============================================================================
# hold_pins.txt
# Hold buffers of the final top's routed ECO
# ============================================================================

# The final top laid out with the M1 to M3 keep-outs (runs r14-layout) met
# hold in its own sign-off run, but flat timing at FF across the hierarchy
# read -5.960 ps at snoop port 0's response slice and -0.439 ps at the
# arbiter's beat register, from the inputs snp0_crvalid and m_wready, on the
# sign-off parasitics. With buffers there, five more register inputs behind
# m_awready, m_wready and snp0_crvalid kept 0.462 to 3.467 ps, and get one
# buffer each. Every listed input has over 200 ps of setup at SS.
# Earlier rounds of buffers are recorded in runs/hold_correlation.rst.
# load pin                                            buffer              count
u_north.u_snp0_cr_slice.main_valid$_DFF_P_/D          BUFx2_ASAP7_75t_R   2
u_east.u_arbiter.beat_sent_q$_SDFF_PP0_/D             BUFx2_ASAP7_75t_R   1
u_east.u_aw_slice.main_valid$_DFF_P_/D                BUFx2_ASAP7_75t_R   1
u_east.u_w_buffer.head_valid$_SDFF_PP0_/D             BUFx2_ASAP7_75t_R   1
u_north.u_snp0_cr_slice.skid_valid$_DFF_P_/D          BUFx2_ASAP7_75t_R   1
u_east.u_aw_slice.skid_valid$_DFF_P_/D                BUFx2_ASAP7_75t_R   1
u_east.u_aw_slice.ready_q$_SDFF_PP0_/D                BUFx2_ASAP7_75t_R   1
