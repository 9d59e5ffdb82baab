# ============================================================================
# iocb_top.toml
# Sign-off configuration of the bridge top level
# ============================================================================

include = ["signoff/iocb_top.limits.toml", "signoff/iocb_top.$rev.toml"]
name    = "iocb_top-$rev"

# The router's rule check took over 30 minutes on one tile of the top
patience = 3

[vars]
rev = "base"

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's functional ones
# ----------------------------------------------------------------------------

# Shift mode keeps the functional budgets at its 10 ns period
[[timing.port]]
name      = "s_*"
modes     = ["shift"]
input_ns  = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "snp*"
modes     = ["shift"]
input_ns  = [0.0, 0.68]
output_ns = [0.0, 0.68]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "m_*"
modes     = ["shift"]
input_ns  = [0.0, 0.44]
output_ns = [0.0, 0.44]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "apb_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# Clocks, resets and the test ports, in both modes
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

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

# ----------------------------------------------------------------------------
# Listed structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["m_awaddr[0]", "m_awaddr[1]", "m_awaddr[2]", "m_awaddr[3]", "m_awaddr[4]", "m_awaddr[5]",
          "m_awlen", "m_awsize", "m_awburst", "m_awlock"]
reason = "every downstream write is one aligned line of four 16-byte INCR beats, never exclusive"

[[allow]]
what   = "constant_output"
names  = ["snp0_acaddr[0]", "snp0_acaddr[1]", "snp0_acaddr[2]", "snp0_acaddr[3]", "snp0_acaddr[4]", "snp0_acaddr[5]",
          "snp1_acaddr[0]", "snp1_acaddr[1]", "snp1_acaddr[2]", "snp1_acaddr[3]", "snp1_acaddr[4]", "snp1_acaddr[5]",
          "snp0_acsnoop[0]", "snp0_acsnoop[1]", "snp0_acsnoop[3]", "snp1_acsnoop[0]", "snp1_acsnoop[1]", "snp1_acsnoop[3]"]
reason = "snoops address whole lines, and CleanInvalid and MakeInvalid differ in ACSNOOP[2] alone"

[[allow]]
what   = "unread_input"
names  = ["apb_penable", "apb_pprot", "apb_paddr[0]", "apb_paddr[1]"]
reason = "an access starts from its setup phase, protection does not change register access, and registers are words, so address bits [1:0] are ignored"

# ----------------------------------------------------------------------------
# Crossings between the APB and core clocks
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.req", "u_registers.ack"]
reason = "four-phase request and acknowledge of the register access, two flops each way"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
reason = "the core reset, seen on the APB side through a two-flop synchronizer, ends accesses during a core reset"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.req_addr", "u_apb.req_wdata", "u_apb.req_wstrb", "u_apb.req_write"]
reason = "loaded only at a launch, also through an APB reset, so held stable from before the request rises until the next launch, and read only after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_registers.ack_rdata", "u_registers.ack_err"]
reason = "loaded with the acknowledge and held until the next access finishes; a core reset keeps the data and sets the error bit, which the APB side may take old or new, both correct for an access that the reset cuts"
