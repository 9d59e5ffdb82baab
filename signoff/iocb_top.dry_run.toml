# ============================================================================
# iocb_top.dry_run.toml
# Metal-only ECO dry run on the base top
# ============================================================================

design = "designs/iocb_top_dry_run.json"

[files]
synth = "build/dry_run/iocb_top/synth.v"
def   = "build/dry_run/iocb_top/final.def"
gds   = "build/dry_run/iocb_top/final.gds"

[[macro]]
name   = "ingress"
lef    = "build/views/ingress.lef"
gds    = "build/ingress/final.gds"
lib    = { slow = "build/views/ingress.slow.lib", fast = "build/views/ingress.fast.lib", typical = "build/views/ingress.typical.lib" }
report = "build/signoff/ingress-base/report.json"

# Only spare cells and ties are rewired, on the base top's routed layout
[frozen]
start  = "build/iocb_top/final.def"
keep   = ["ports", "base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only change keeps every cell in place and the block's pins and outline"
