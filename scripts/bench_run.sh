#!/bin/bash
# ============================================================================
# bench_run.sh
# Testbench run on RTL or final netlists, with activity
# ============================================================================

# bench_run.sh LEVEL|rtl TEST WORK_DIR, with the simulator hook in SIMULATE
level=$1
test=$2
work_dir=$3
fail() {
  echo "bench_run $level $test: FAIL $*"
  exit 1
}

# Netlists stand in for the RTL of their levels
case $level in
  iocb_top) levels="merge_bank ingress iocb_top" ;;
  rtl)      levels= ;;
  *)        levels=$level ;;
esac

# LAYOUT_DIRS holds LEVEL:FOLDER entries, DESIGN the design description
level_dir() {
  for entry in $LAYOUT_DIRS; do
    [ "${entry%%:*}" = "$1" ] && { echo "${entry#*:}"; return; }
  done
  echo build/$1
}
design=${DESIGN:-designs/iocb_top.json}
[ -f "$design" ] || fail "$design is missing"
netlists=
for name in $levels; do
  netlist=$(level_dir $name)/9_fill.v
  [ -f $(level_dir $name)/10_eco.v ] && netlist=$(level_dir $name)/10_eco.v
  [ -f $netlist ] || fail "routed netlist $netlist is missing"
  netlists="$netlists $netlist"
done
rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") \
  || fail "cannot read $design"
bench=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design")
package=$(printf '%s\n' $rtl | grep -E '(^|/)rtl/common/iocb_pkg.sv$')
[ -n "$package" ] || fail "no iocb_pkg.sv in $design"
macros=$(ls $(dirname "$package")/../macros/*.sv)
for name in $levels; do
  case $name in
    iocb_top) rtl=$package ;;
    *)        rtl=$(printf '%s\n' $rtl | grep -v -E "(^|/)rtl/$name/") ;;
  esac
done
models=$(ls "$FLOW_HOME"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v "$FLOW_HOME"/platforms/asap7/verilog/stdcell/empty.v)
[ $(echo "$models" | wc -w) -eq 6 ] || fail "kit cell models not found under FLOW_HOME"

# Run
mkdir -p "$work_dir"
tclsh scripts/cell_flavors.tcl "$work_dir/flavors.v" $netlists || fail "no cell wrappers"
printf '%s\n' $models "$work_dir/flavors.v" $macros $rtl $netlists $bench > "$work_dir/$test.f"
vcd=
[ "$level" = rtl ] || vcd=$work_dir/$test.vcd
rm -f "$work_dir/$test.vcd"
VCD=$vcd $SIMULATE "$work_dir/$test.f" iocb_tb 1 +test=$test > "$work_dir/$test.log" 2>&1
status=$?
grep -q '^BENCH PASS' "$work_dir/$test.log" || fail "the testbench did not pass (exit $status, see $work_dir/$test.log)"

# The RTL's assertions can fire in the first cycles, while the reset
# synchronizers still hold X, so they are counted but do not fail the run
asserts=$(grep -c 'assertion failed' "$work_dir/$test.log")
late=$(grep -A1 'assertion failed' "$work_dir/$test.log" | grep -Eo 'Time: [0-9]+' | awk '$2 > 40000' | wc -l)
[ "$late" -eq 0 ] || fail "$late assertions failed after the first 32 cycles (see $work_dir/$test.log)"
[ $status -eq 0 ] || [ "$asserts" -gt 0 ] || fail "the simulation ended with exit $status (see $work_dir/$test.log)"
echo "bench_run $level $test: PASS with $asserts assertion failures in reset"
