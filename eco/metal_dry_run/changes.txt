# ============================================================================
# changes.txt
# Spare mapping of the dry run's change on the base top
# ============================================================================

# Metal revision 1
revision 0 1

# DRAINED: drain and bridge_idle, sampled in every core cycle by the spare
# flop of set 0, beside the register decode in the south margin
connect spare_0_3  A    _07265_
connect spare_0_3  B    net5360
connect spare_0_3  Y    eco_drained_next_n
connect spare_0_1  A    eco_drained_next_n
connect spare_0_1  Y    eco_drained_next
connect spare_0_11 D    eco_drained_next
connect spare_0_11 QN   eco_drained_n

# Read of STATUS bit 3: local access, word 3 and DRAINED
connect spare_0_6  A1   _07454_
connect spare_0_6  A2   _07454_
connect spare_0_6  B    _11168_
connect spare_0_6  Y    eco_status_read_n
connect spare_0_4  A    eco_status_read_n
connect spare_0_4  B    eco_drained_n
connect spare_0_4  Y    eco_drained_read

# ORed into the next read data bit 3 by set 7, beside ack_rdata[3] in the
# west margin
connect spare_7_12 H    eco_high
connect spare_7_7  A1   net23513
connect spare_7_7  A2   eco_high
connect spare_7_7  B1   eco_drained_read
connect spare_7_7  B2   eco_high
connect spare_7_7  Y    eco_ack_rdata3
connect u_registers.ack_rdata\[3\]$_DFF_P_ D eco_ack_rdata3
