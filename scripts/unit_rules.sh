#!/bin/bash
# ============================================================================
# unit_rules.sh
# Clock gate and line RAM rules over every bench test
# ============================================================================

# unit_rules.sh RTL_DIR DESIGN WORK_DIR, with the simulator hook in SIMULATE
rtl_dir=${1%/}
design=$2
work_dir=$3
fail() {
  echo "unit-rules: FAIL $*"
  exit 1
}
[ $# -eq 3 ] || fail "usage: unit_rules.sh RTL_DIR DESIGN WORK_DIR"
[ -n "$SIMULATE" ] || fail "SIMULATE is not set"
[ -d "$rtl_dir" ] || fail "$rtl_dir is missing"
[ -f "$design" ] || fail "$design is missing"
rules=tb/iocb_tb_rules.sv
[ -f $rules ] || fail "$rules is missing"
models=$(ls "$FLOW_HOME"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v "$FLOW_HOME"/platforms/asap7/verilog/stdcell/empty.v 2>/dev/null)
[ $(echo "$models" | wc -w) -eq 6 ] || fail "kit cell models not found under FLOW_HOME"

# Design files, taken from RTL_DIR at their places below the design's RTL root
read_design() {
  python3 - "$design" "$1" <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
if sys.argv[2] == "files":
    for name in design["files"]:
        parts = name.split("/")
        root = max(i for i, part in enumerate(parts) if part == "rtl")
        print("/".join(parts[root + 1:]))
elif sys.argv[2] == "bench":
    print("\n".join(design["bench"]["files"]))
elif sys.argv[2] == "plusargs":
    print("\n".join(design["bench"]["plusargs"]))
else:
    print(design["bench"]["seconds"])
EOF
}
units=$(read_design files) || fail "cannot read the files of $design"
bench=$(read_design bench) || fail "cannot read the bench of $design"
seconds=$(read_design seconds) || fail "cannot read the bench time of $design"
mapfile -t tests < <(read_design plusargs)
[ ${#tests[@]} -gt 0 ] || fail "no bench plusargs in $design"
rtl=
for unit in $units; do
  [ -f "$rtl_dir/$unit" ] || fail "$rtl_dir/$unit is missing"
  rtl="$rtl $rtl_dir/$unit"
done
for file in $bench; do
  [ -f "$file" ] || fail "$file is missing"
done

# The meter rule is compiled only where the regulator is part of the design
mkdir -p "$work_dir"
defines=$work_dir/rules_defines.sv
: > "$defines"
if printf '%s\n' $units | grep -q '^ingress/ingress_meter.sv$'; then
  echo '`define IOCB_RULES_METER' > "$defines"
fi
printf '%s\n' $models "$rtl_dir"/macros/*.sv $rtl $bench "$defines" $rules > "$work_dir/files.f"

# ----------------------------------------------------------------------------
# One run per test
# ----------------------------------------------------------------------------

failed=0
judged_total=0
writes_total=0
worst_root=0
worst_unit=0
worst_apb=0
worst_reset=0
worst_meter=0
start=$(date +%s)
for index in "${!tests[@]}"; do
  plusargs=${tests[$index]}
  name=$(echo "$plusargs" | tr -d '+' | tr ' =' '__')
  log=$work_dir/$name.log
  timeout $((seconds * 3)) $SIMULATE "$work_dir/files.f" iocb_tb 1 $plusargs > "$log" 2>&1
  status=$?
  summary=$(grep -E '^RULES .*idle intervals judged' "$log" | tail -1)
  worst=$(grep -E '^RULES worst closing' "$log" | tail -1)
  breaches=$(grep -c 'RULE ' "$log")
  problem=
  if [ $status -eq 124 ]; then
    problem="timed out after $((seconds * 3)) s"
  elif [ -z "$summary" ] || [ -z "$worst" ]; then
    problem="no rules summary (exit $status)"
  elif [ "$breaches" -gt 0 ]; then
    problem="$breaches rule breaches, first: $(grep -m 1 'RULE ' "$log" | sed 's/^[^R]*RULE //')"
  elif ! grep -q '^BENCH PASS' "$log"; then
    problem="the testbench did not pass (exit $status)"
  elif [ $status -ne 0 ]; then
    problem="the simulation ended with exit $status"
  fi
  if [ -z "$problem" ]; then
    counts=$(echo "$summary" | sed -nE 's/.*: ([0-9]+) idle intervals judged, ([0-9]+) too short to judge, .* ([0-9]+) RAM writes, .*/\1 \2 \3/p')
    closing=$(echo "$worst" | sed -nE 's/.*root gates ([0-9]+) .*unit gates ([0-9]+) .*APB gates ([0-9]+) .*after a reset ([0-9]+) .*meter gate ([0-9]+) .*/\1 \2 \3 \4 \5/p')
    read judged short writes <<< "$counts"
    set -- $closing
    if [ -z "$writes" ]; then
      problem="unparsed line: $summary"
    elif [ $# -ne 5 ]; then
      problem="unparsed line: $worst"
    elif [ "$judged" -eq 0 ]; then
      problem="no idle interval judged ($short too short to judge)"
    elif [ "$writes" -eq 0 ]; then
      problem="no RAM write judged"
    fi
  fi
  if [ -n "$problem" ]; then
    echo "unit-rules $plusargs: FAIL $problem (see $log)"
    failed=$((failed + 1))
    continue
  fi
  judged_total=$((judged_total + judged))
  writes_total=$((writes_total + writes))
  [ $1 -gt $worst_root ] && worst_root=$1
  [ $2 -gt $worst_unit ] && worst_unit=$2
  [ $3 -gt $worst_apb ] && worst_apb=$3
  [ $4 -gt $worst_reset ] && worst_reset=$4
  [ $5 -gt $worst_meter ] && worst_meter=$5
  echo "unit-rules $plusargs: pass, $judged idle intervals judged ($short too short), $writes RAM writes, closing $1 root $2 unit $3 APB $4 after reset $5 meter"
done
seconds_taken=$(( $(date +%s) - start ))

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if [ $failed -gt 0 ]; then
  fail "$failed of ${#tests[@]} tests on $rtl_dir (see $work_dir)"
fi
echo "unit-rules: PASS ${#tests[@]} tests on $rtl_dir, $judged_total idle intervals and $writes_total RAM writes judged, closing within $worst_root cycles at root gates, $worst_unit at unit gates, $worst_apb at APB gates, $worst_reset after a reset, $worst_meter at the meter gate, ${seconds_taken} s"
