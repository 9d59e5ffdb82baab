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

# ----------------------------------------------------------------------------
# Regulator goals
# ----------------------------------------------------------------------------

# From the bench's regulator run (Write Bandwidth Regulator, section 3.7).
# Each group runs alone from drained buckets with a write always waiting,
# over a window of 1,200 cycles. Each color's bytes per cycle then lie within
# (64 + 8 x rate) / 1200 of its rate: 64 bytes for one line, and eight
# cycles of the rate for the registered levels and the refill turn.

[[goal]]
figure = "regulator_group0_green_rate_error"
value  = "bench_regulator_group0_green_bytes_per_cycle - bench_regulator_group0_committed_rate"
min    = -0.0800
max    = 0.0800

[[goal]]
figure = "regulator_group0_yellow_rate_error"
value  = "bench_regulator_group0_yellow_bytes_per_cycle - bench_regulator_group0_excess_rate"
min    = -0.0600
max    = 0.0600

[[goal]]
figure = "regulator_group1_green_rate_error"
value  = "bench_regulator_group1_green_bytes_per_cycle - bench_regulator_group1_committed_rate"
min    = -0.0734
max    = 0.0734

[[goal]]
figure = "regulator_group1_yellow_rate_error"
value  = "bench_regulator_group1_yellow_bytes_per_cycle - bench_regulator_group1_excess_rate"
min    = -0.0634
max    = 0.0634

[[goal]]
figure = "regulator_group2_green_rate_error"
value  = "bench_regulator_group2_green_bytes_per_cycle - bench_regulator_group2_committed_rate"
min    = -0.0667
max    = 0.0667

[[goal]]
figure = "regulator_group2_yellow_rate_error"
value  = "bench_regulator_group2_yellow_bytes_per_cycle - bench_regulator_group2_excess_rate"
min    = -0.0667
max    = 0.0667

[[goal]]
figure = "regulator_group3_green_rate_error"
value  = "bench_regulator_group3_green_bytes_per_cycle - bench_regulator_group3_committed_rate"
min    = -0.0634
max    = 0.0634

[[goal]]
figure = "regulator_group3_yellow_rate_error"
value  = "bench_regulator_group3_yellow_bytes_per_cycle - bench_regulator_group3_excess_rate"
min    = -0.0700
max    = 0.0700

# Bytes of each color seen downstream since a group's setting, less its
# burst and its refills since then (with one refill turn of four cycles). A
# write over both rates that left before its tokens refilled makes it positive.
[[goal]]
figure = "bench_regulator_over_rate_bytes"
max    = 0
