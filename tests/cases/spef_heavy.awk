# ============================================================================
# spef_heavy.awk
# Parasitics with every capacitance eight times over
# ============================================================================

/^\*CAP/ { section = "cap" }
/^\*RES|^\*END|^\*D_NET/ { if ($0 !~ /^\*CAP/) section = "" }
section == "cap" && NF >= 3 && $1 ~ /^[0-9]+$/ { $NF = $NF * 8 }
{ print }
