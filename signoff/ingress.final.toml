# ============================================================================
# ingress.final.toml
# Final revision files of the ingress partition
# ============================================================================

design = "designs/ingress_final.json"

[files]
synth = "build/final/ingress/synth.v"
def   = "build/final/ingress/final.def"
gds   = "build/final/ingress/final.gds"

# The final revision keeps the base revision's pins and outline
[frozen]
start  = "build/ingress/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the regulator is added inside the frozen outline and pins"
