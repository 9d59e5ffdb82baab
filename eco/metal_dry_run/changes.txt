# ============================================================================
# changes.txt
# Spare mapping of the dry run's change on the base top
# ============================================================================

# Metal revision 1
revision 0 1

# The top's register logic lies in the margins: the bridge idle gate in the
# north, the register decode and DRAIN in the south-west corner, and
# ack_rdata[3] half way up the west margin. The DRAINED flop of set 54
# stands beside the idle gate, whose output is late, and the static DRAIN
# and the flop's output travel instead, each through spare buffers of the
# west margin's sets, about 100 um apart.

# DRAIN north through sets 0, 4, 9 and 14
connect spare_0_9  A    _07265_
connect spare_0_9  Y    eco_drain_1
connect spare_4_9  A    eco_drain_1
connect spare_4_9  Y    eco_drain_2
connect spare_9_9  A    eco_drain_2
connect spare_9_9  Y    eco_drain_3
connect spare_14_9 A    eco_drain_3
connect spare_14_9 Y    eco_drain_4

# DRAINED: drain and bridge idle, sampled in every core cycle
connect spare_54_3  A   eco_drain_4
connect spare_54_3  B   _11224_
connect spare_54_3  Y   eco_drained_next_n
connect spare_54_1  A   eco_drained_next_n
connect spare_54_1  Y   eco_drained_next
connect spare_54_11 D   eco_drained_next
connect spare_54_11 QN  eco_drained_n

# DRAINED, inverted, south-west through sets 54 and 12
connect spare_54_9  A   eco_drained_n
connect spare_54_9  Y   eco_drained_n_1
connect spare_12_9  A   eco_drained_n_1
connect spare_12_9  Y   eco_drained_n_2

# Local access of word 3, inverted, north through set 3
connect spare_0_6  A1   _07456_
connect spare_0_6  A2   _07456_
connect spare_0_6  B    _11167_
connect spare_0_6  Y    eco_status_read_n
connect spare_3_9  A    eco_status_read_n
connect spare_3_9  Y    eco_status_read_n_1

# Bit 3 of the STATUS read, ORed into the next read data bit 3 by set 7
connect spare_7_4  A    eco_status_read_n_1
connect spare_7_4  B    eco_drained_n_2
connect spare_7_4  Y    eco_drained_read
connect spare_7_12 H    eco_high
connect spare_7_7  A1   net20906
connect spare_7_7  A2   eco_high
connect spare_7_7  B1   eco_drained_read
connect spare_7_7  B2   eco_high
connect spare_7_7  Y    eco_ack_rdata3
connect u_registers.ack_rdata\[3\]$_DFF_P_ D eco_ack_rdata3
