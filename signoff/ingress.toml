# ============================================================================
# ingress.toml
# Sign-off configuration of the ingress partition
# ============================================================================

include = "signoff/ingress.limits.toml"
design  = "designs/ingress.json"

[files]
synth = "build/ingress/synth.v"
def   = "build/ingress/final.def"
gds   = "build/ingress/final.gds"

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
