# ============================================================================
# hold_pins.txt
# Hold buffers of the final top's routed ECO
# ============================================================================

# Flat timing across the hierarchy at FF finds these register and clock gate
# enable inputs, loaded from snoop port pins, short of hold or within 6 ps of
# it; the top's own timing, which reads the partitions by their views,
# counts the ports' budgets from a mean clock arrival up to 20 ps later. Each
# gets a buffer; each has over 190 ps of setup at SS.
# load pin                                            buffer              count
u_north.u_snp1_cr_slice.u_skid_gate.u_icg/ENA         BUFx2_ASAP7_75t_R   1
u_north.u_snp0_ac_slice.skid_valid$_DFF_P_/D          BUFx2_ASAP7_75t_R   1
u_north.u_snp1_cr_slice.skid_valid$_DFF_P_/D          BUFx2_ASAP7_75t_R   1
u_north.u_snp0_cr_slice.u_skid_gate.u_icg/ENA         BUFx2_ASAP7_75t_R   1
u_north.u_snp0_cr_slice.ready_q$_SDFF_PP0_/D          BUFx2_ASAP7_75t_R   1
u_north.u_snp0_cr_slice.skid_valid$_DFF_P_/D          BUFx2_ASAP7_75t_R   1
u_north.u_snp0_ac_slice.main_valid$_DFF_P_/D          BUFx2_ASAP7_75t_R   1
