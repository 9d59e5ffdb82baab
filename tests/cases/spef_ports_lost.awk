# ============================================================================
# spef_ports_lost.awk
# Partition SPEF without the networks of its port nets
# ============================================================================

# Each port's net keeps no network, so that the top's half of a boundary net
# stands alone
/^\*NAME_MAP/ { in_map = 1 }
/^\*PORTS/    { in_map = 0; in_ports = 1 }
/^\*D_NET/    { in_ports = 0 }
in_map && NF == 2 { id[$2] = $1 }
in_ports && NF >= 2 && $1 in id { port[id[$1]] = 1 }
/^\*D_NET/    { skip = ($2 in port) }
!skip { print }
/^\*END/      { skip = 0 }
