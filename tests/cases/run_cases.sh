#!/bin/bash
# ============================================================================
# run_cases.sh
# Each own check run on a bad input
# ============================================================================

# Runs from the project root with SIMULATE, LAYOUT and OWN set by make. Each
# case builds its bad input from the routed bank under $OWN/cases, and must
# make its check fail.
cases=$OWN/cases
mkdir -p "$cases"
bank=build/merge_bank/9_fill.v
missed=0

expect_fail() {
  local name=$1
  shift
  local output
  output=$("$@" 2>&1)
  local status=$?
  local line
  line=$(echo "$output" | grep -E ': (PASS|FAIL)' | tail -1)
  if [ $status -ne 0 ] && [ "${line#*: FAIL}" != "$line" ]; then
    echo "case $name: failed as it must, exit $status"
  else
    echo "case $name: MISSED, exit $status"
    missed=1
  fi
  echo "  $line"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

for edit in scan_enable_cut scan_chain_open; do
  mkdir -p "$cases/$edit"
  sed -f tests/cases/$edit.sed $bank > "$cases/$edit/merge_bank.v"
  expect_fail $edit tclsh scripts/scan_chains.tcl merge_bank "$cases/$edit/scan" "$cases/$edit/merge_bank.v"
done

# ----------------------------------------------------------------------------
# Reset from X
# ----------------------------------------------------------------------------

mkdir -p "$cases/reset_gate_closed"
sed -f tests/cases/reset_gate_closed.sed rtl/common/iocb_clock_gate.sv > "$cases/reset_gate_closed/iocb_clock_gate.sv"
rtl="rtl/common/iocb_pkg.sv $(ls rtl/common/*.sv | grep -v -e iocb_pkg -e iocb_clock_gate) $cases/reset_gate_closed/iocb_clock_gate.sv"
rtl="$rtl $(ls rtl/macros/*.sv rtl/merge_bank/*.sv rtl/ingress/*.sv rtl/top/*.sv)"
expect_fail reset_gate_closed scripts/reset_x.sh "$cases/reset_gate_closed/run" $rtl

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

mkdir -p "$cases/spef_heavy" "$OWN/parasitics"
if [ ! -f "$OWN/parasitics/merge_bank.spef" ] || [ build/merge_bank/9_fill.odb -nt "$OWN/parasitics/merge_bank.spef" ]; then
  DATABASE=build/merge_bank/9_fill.odb SPEF=$OWN/parasitics/merge_bank.spef $LAYOUT scripts/extract.tcl > "$cases/spef_heavy/extract.log" 2>&1
fi
awk -f tests/cases/spef_heavy.awk "$OWN/parasitics/merge_bank.spef" > "$cases/spef_heavy/merge_bank.spef"
expect_fail spef_heavy env SIGNOFF_RUNS=merge_bank:$cases/spef_heavy PARASITICS=$cases/spef_heavy LEVEL=merge_bank MODE=func CORNER=SS $LAYOUT scripts/flat_timing.tcl

# The flat top with the bank's port nets left out of its SPEF
mkdir -p "$cases/spef_ports_lost"
for level in ingress iocb_top; do
  database=build/$level/$([ $level = iocb_top ] && echo 10_eco || echo 9_fill).odb
  if [ ! -f "$OWN/parasitics/$level.spef" ] || [ $database -nt "$OWN/parasitics/$level.spef" ]; then
    DATABASE=$database SPEF=$OWN/parasitics/$level.spef $LAYOUT scripts/extract.tcl > "$cases/spef_ports_lost/extract_$level.log" 2>&1
  fi
  cp "$OWN/parasitics/$level.spef" "$cases/spef_ports_lost/"
done
awk -f tests/cases/spef_ports_lost.awk "$OWN/parasitics/merge_bank.spef" > "$cases/spef_ports_lost/merge_bank.spef"
expect_fail spef_ports_lost env SIGNOFF_RUNS="merge_bank:$cases/none ingress:$cases/none iocb_top:$cases/none" \
  PARASITICS=$cases/spef_ports_lost LEVEL=iocb_top MODE=func CORNER=SS $LAYOUT scripts/flat_timing.tcl

# ----------------------------------------------------------------------------
# Utilization and SLVT share
# ----------------------------------------------------------------------------

rm -f "$cases/utilization_crowded.odb"
$LAYOUT tests/cases/utilization_crowded.tcl > "$cases/utilization_crowded.log" 2>&1 \
  || { echo "case utilization_crowded: MISSED, its bad layout was not made"; missed=1; }
expect_fail utilization_crowded env LEVEL=merge_bank DATABASE=$cases/utilization_crowded.odb $LAYOUT scripts/utilization.tcl
for case in short output apart; do
  rm -f "$cases/utilization_spares_$case.odb"
  CASE=$case $LAYOUT tests/cases/utilization_spares.tcl > "$cases/utilization_spares_$case.log" 2>&1 \
    || { echo "case utilization_spares_$case: MISSED, its bad layout was not made"; missed=1; continue; }
  level=$([ $case = apart ] && echo iocb_top || echo merge_bank)
  expect_fail utilization_spares_$case env LEVEL=$level DATABASE=$cases/utilization_spares_$case.odb $LAYOUT scripts/utilization.tcl
done

# ----------------------------------------------------------------------------
# Latency
# ----------------------------------------------------------------------------

mkdir -p "$cases/latency"
scripts/bench_run.sh rtl latency "$cases/latency" > /dev/null
for edit in latency_six_cycles latency_no_figure; do
  sed -f tests/cases/$edit.sed "$cases/latency/latency.log" > "$cases/latency/$edit.log"
  expect_fail $edit tclsh scripts/latency.tcl "$cases/latency/$edit.log"
done

# ----------------------------------------------------------------------------
# Idle power
# ----------------------------------------------------------------------------

# The idle window is read from the sustained run's dump, as if the dumps
# had been mixed up
runs=$cases/power_swapped
rm -rf "$runs"
mkdir -p "$runs"
scripts/bench_run.sh merge_bank sustained "$runs" > /dev/null
scripts/bench_run.sh merge_bank idle "$runs" > /dev/null
ln -sf sustained.vcd "$runs/idle.vcd"
expect_fail power_swapped env LEVEL=merge_bank RUNS_DIR=$runs $LAYOUT scripts/idle_power.tcl

# Holding the bank's root clock gate open raises its idle power, but stays
# within the limit; the figure is shown, and this case does not fail
bad=$cases/power_gates_open
rm -rf "$bad"
mkdir -p "$bad/merge_bank"
sed -f tests/cases/power_gates_open.sed $bank > "$bad/merge_bank/9_fill.v"
mkdir -p "$bad/parasitics"
cp "$OWN/parasitics/merge_bank.spef" "$bad/parasitics/"
for test in sustained idle; do
  LAYOUT_DIRS=merge_bank:$bad/merge_bank scripts/bench_run.sh merge_bank $test "$bad/runs" > /dev/null
done
echo "case power_gates_open: shown only"
echo "  $(LAYOUT_DIRS=merge_bank:$bad/merge_bank SIGNOFF_RUNS=merge_bank:$bad PARASITICS=$bad/parasitics LEVEL=merge_bank RUNS_DIR=$bad/runs $LAYOUT scripts/idle_power.tcl 2>&1 | tail -1)"

# ----------------------------------------------------------------------------
# Clock gate and line RAM rules
# ----------------------------------------------------------------------------

# Each edit is one surviving power mutant of the RTL, applied to a copy
for edit in rules_bank_root_enable:merge_bank/merge_bank.sv \
            rules_bank_inputs_active:merge_bank/bank_input_stage.sv \
            rules_commit_candidate:merge_bank/bank_entry_table.sv \
            rules_table_enable_bank3:merge_bank/bank_entry_table.sv \
            rules_root_test_enable:common/iocb_clock_gate.sv \
            rules_ram_high_empty_mask:merge_bank/bank_line_ram.sv; do
  name=${edit%%:*}
  file=${edit#*:}
  rm -rf "$cases/$name"
  mkdir -p "$cases/$name"
  cp -r rtl "$cases/$name/rtl"
  sed -f tests/cases/$name.sed rtl/$file > "$cases/$name/rtl/$file"
  expect_fail $name scripts/unit_rules.sh "$cases/$name/rtl" designs/iocb_top.json "$cases/$name/run"
done

# ----------------------------------------------------------------------------
# Regulator rates
# ----------------------------------------------------------------------------

# Each edit misapplies a rate in the final revision's meters, whose patched
# sources make builds under build/final/rtl. An edit that no longer changes
# the file is a missed case, not a pass.
final_rtl=build/final/rtl
for name in regulator_rates_swapped regulator_excess_doubled regulator_rate_of_next_group; do
  file=ingress/ingress_meter.sv
  rm -rf "$cases/$name"
  mkdir -p "$cases/$name"
  cp -r $final_rtl "$cases/$name/rtl"
  sed -f tests/cases/$name.sed $final_rtl/$file > "$cases/$name/rtl/$file"
  if cmp -s $final_rtl/$file "$cases/$name/rtl/$file"; then
    echo "case $name: MISSED, the edit does not apply to $final_rtl/$file"
    missed=1
    continue
  fi
  expect_fail $name scripts/unit_rules.sh "$cases/$name/rtl" designs/iocb_top_final.json "$cases/$name/run"
done

# ----------------------------------------------------------------------------
# M1 to M3 gaps
# ----------------------------------------------------------------------------

# The routed bank's GDS with one gap under its rule added beside it
for case in corner tip_side tip_tip; do
  mkdir -p "$cases/drc_gaps"
  python3 tests/cases/drc_gaps_edit.py build/merge_bank/final.gds merge_bank $case "$cases/drc_gaps/$case.gds" \
    || { echo "case drc_gaps_$case: MISSED, its bad layout was not made"; missed=1; continue; }
  expect_fail drc_gaps_$case python3 scripts/drc_gaps.py "$cases/drc_gaps/$case.gds" merge_bank 4
done

# ----------------------------------------------------------------------------
# IR drop sum
# ----------------------------------------------------------------------------

runs="merge_bank:tests/cases/ir_sum/merge_bank ingress:tests/cases/ir_sum/ingress iocb_top:tests/cases/ir_sum/iocb_top"
expect_fail ir_sum_over env SIGNOFF_RUNS="$runs" tclsh scripts/ir_sum.tcl tests/cases/ir_sum/merge_bank.toml
expect_fail ir_sum_no_sram_power env SIGNOFF_RUNS="$runs" tclsh scripts/ir_sum.tcl signoff/merge_bank.toml

exit $missed
