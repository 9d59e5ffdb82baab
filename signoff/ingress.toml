# ============================================================================
# ingress.toml
# Sign-off configuration of the ingress partition
# ============================================================================

include = ["signoff/ingress.limits.toml", "signoff/ingress.$rev.toml"]
name    = "ingress-$rev"

[vars]
rev = "base"

# ----------------------------------------------------------------------------
# Partition port budgets, derived from the top's channel delays
# ----------------------------------------------------------------------------

[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.71]
output_ns = [0.0, 0.91]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[mode]]
name = "func"
sdc  = ["constraints/ingress_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ingress_shift.sdc"]


[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched after the floorplan"
