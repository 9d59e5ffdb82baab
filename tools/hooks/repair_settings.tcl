# ============================================================================
# repair_settings.tcl
# Repair settings of the layout tool by level
# ============================================================================

# laypnr buffers resets, block inputs and wires over hardened blocks against
# crosstalk by default, although no limit asks for it. At the top that
# doubled the cell count and filled the channels, so a level turns it off
# with crosstalk_repair 0.
if {[info exists ::crosstalk_repair] && !$::crosstalk_repair} {
  set_signoff_parts -noise_cures 0
}

