# ============================================================================
# iocb_top.base.toml
# Base revision files of the bridge top level
# ============================================================================

design = "designs/iocb_top.json"

[files]
synth = "build/iocb_top/synth.v"
def   = "build/iocb_top/final.def"
gds   = "build/iocb_top/final.gds"

[[macro]]
name   = "ingress"
lef    = "build/views/ingress.lef"
gds    = "build/ingress/final.gds"
lib    = { slow = "build/views/ingress.slow.lib", fast = "build/views/ingress.fast.lib", typical = "build/views/ingress.typical.lib" }
report = "build/signoff/ingress-base/report.json"
