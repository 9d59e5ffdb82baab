# ============================================================================
# merge_bank.toml
# Sign-off configuration of the merge bank
# ============================================================================

include = "signoff/merge_bank.limits.toml"
design  = "designs/merge_bank.json"

[files]
synth = "build/merge_bank/synth.v"
def   = "build/merge_bank/final.def"
gds   = "build/merge_bank/final.gds"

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
sdc  = ["constraints/merge_bank_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/merge_bank_shift.sdc"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched after the floorplan"

# Each register file is taken at 2.5 mW for the static drop, as the
# specification assumes
[power]
macro_mw.fakeregfile_128x64 = 2.5
