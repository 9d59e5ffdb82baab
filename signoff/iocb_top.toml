# ============================================================================
# iocb_top.toml
# Sign-off configuration of the bridge top level
# ============================================================================

include = ["signoff/iocb_top.limits.toml", "signoff/iocb_top.$rev.toml"]
name    = "iocb_top-$rev"

[vars]
rev = "base"

[[mode]]
name = "func"
sdc  = ["constraints/iocb_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/iocb_top_shift.sdc"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "merge_bank"
lef  = "build/views/merge_bank.lef"
gds  = "build/merge_bank/final.gds"
lib  = { slow = "build/views/merge_bank.slow.lib", fast = "build/views/merge_bank.fast.lib", typical = "build/views/merge_bank.typical.lib" }

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "both resets are asynchronous at the pins and reach only their synchronizers"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched after the floorplan"
