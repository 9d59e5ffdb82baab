#!/bin/bash
# ============================================================================
# reset_x.sh
# Control outputs known after each reset
# ============================================================================

# reset_x.sh WORK_DIR RTL_FILES.. with the simulator hook in SIMULATE
work_dir=$1
shift
fail() {
  echo "reset_x iocb_top: FAIL $*"
  exit 1
}
[ -n "$SIMULATE" ] || fail "SIMULATE is not set"
models=$(ls "$FLOW_HOME"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v 2>/dev/null)
[ $(echo "$models" | wc -w) -eq 5 ] || fail "kit cell models not found under FLOW_HOME"
for file in "$@" tests/reset_x_tb.sv; do
  [ -f "$file" ] || fail "$file is missing"
done

# Run from X
mkdir -p "$work_dir"
printf '%s\n' $models "$@" tests/reset_x_tb.sv > "$work_dir/files.f"
log=$work_dir/simulation.log
$SIMULATE "$work_dir/files.f" reset_x_tb 1 > "$log" 2>&1
status=$?

# Verdict
result=$(grep -Eo 'RESET_X (PASS|FAIL) [0-9]+' "$log" | tail -1)
[ -n "$result" ] || fail "no result in $log"
set -- $result
if [ "$2" != PASS ]; then
  grep -m 3 ' ns: ' "$log"
  fail "$3 unknown control samples after reset (see $log)"
fi
[ $status -eq 0 ] || fail "the simulation ended with exit $status, an error or a failed assertion (see $log)"
echo "reset_x iocb_top: PASS 0 unknown control samples after both resets and each alone"
