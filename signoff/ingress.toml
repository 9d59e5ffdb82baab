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

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Listed structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["snp0_acaddr[0]", "snp0_acaddr[1]", "snp0_acaddr[2]", "snp0_acaddr[3]", "snp0_acaddr[4]", "snp0_acaddr[5]",
          "snp1_acaddr[0]", "snp1_acaddr[1]", "snp1_acaddr[2]", "snp1_acaddr[3]", "snp1_acaddr[4]", "snp1_acaddr[5]",
          "snp0_acsnoop[0]", "snp0_acsnoop[1]", "snp0_acsnoop[3]", "snp1_acsnoop[0]", "snp1_acsnoop[1]", "snp1_acsnoop[3]"]
reason = "snoops address whole lines, and CleanInvalid and MakeInvalid differ in ACSNOOP[2] alone"

[[allow]]
what   = "unread_input"
names  = ["cfg_wdata", "cfg_wstrb"]
reason = "the base revision's ingress registers are read-only or cleared by any write; the final revision's meters read them"

[[allow]]
what   = "unread_input"
names  = ["cfg_drain"]
reason = "the top refuses AWs at the pin while draining, so the ingress needs no copy of the control"

[[allow]]
what   = "unread_input"
names  = ["s_awlock"]
reason = "an exclusive write is handled as a normal write and answered OKAY"

[[allow]]
what   = "unread_input"
names  = ["snp0_crresp[3]", "snp0_crresp[4]", "snp1_crresp[3]", "snp1_crresp[4]"]
reason = "IsShared and WasUnique do not change what the bridge does with a line it overwrites"
