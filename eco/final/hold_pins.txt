# ============================================================================
# hold_pins.txt
# Hold buffers of the final top's routed ECO
# ============================================================================

# The final top laid out with the M1 to M3 keep-outs (runs r14-layout) met
# hold in its own sign-off run, but flat timing at FF across the hierarchy
# read -5.960 ps at snoop port 0's response slice and -0.439 ps at the
# arbiter's beat register, from the inputs snp0_crvalid and m_wready, on the
# sign-off parasitics. Both inputs have over 240 ps of setup at SS there.
# Earlier rounds of buffers are recorded in runs/hold_correlation.rst.
# load pin                                            buffer              count
u_north.u_snp0_cr_slice.main_valid$_DFF_P_/D          BUFx2_ASAP7_75t_R   2
u_east.u_arbiter.beat_sent_q$_SDFF_PP0_/D             BUFx2_ASAP7_75t_R   1
