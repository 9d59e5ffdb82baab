# ============================================================================
# ingress.base.toml
# Base revision files of the ingress partition
# ============================================================================

design = "designs/ingress.json"

[files]
synth = "build/ingress/synth.v"
def   = "build/ingress/final.def"
gds   = "build/ingress/final.gds"
