# ============================================================================
# iocb_top.final.toml
# Final revision files of the bridge top level
# ============================================================================

design = "designs/iocb_top_final.json"

[files]
synth = "build/final/iocb_top/synth.v"
def   = "build/final/iocb_top/final.def"
gds   = "build/final/iocb_top/final.gds"

[[macro]]
name   = "ingress"
lef    = "build/final/views/ingress.lef"
gds    = "build/final/ingress/final.gds"
lib    = { slow = "build/final/views/ingress.slow.lib", fast = "build/final/views/ingress.fast.lib", typical = "build/final/views/ingress.typical.lib" }
report = "build/signoff/ingress-final/report.json"

# The final revision keeps the base revision's pins and outline
[frozen]
start  = "build/iocb_top/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the regulator is added inside the frozen outline and pins"
