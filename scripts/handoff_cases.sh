#!/usr/bin/env bash
# ============================================================================
# handoff_cases.sh
# Bad hand-off folders that the hand-off check must fail
# ============================================================================

set -u

handoff=$1
scratch=$2
make_command=${MAKE:-make}

if [ ! -d "$handoff" ]; then
  echo "handoff_cases: FAIL $handoff is missing"
  exit 1
fi

# Each case links every view of a good folder and spoils one
make_case() {
  local name=$1
  rm -rf "$scratch/$name"
  mkdir -p "$scratch/$name"
  for file in "$handoff"/*.gds "$handoff"/*.lef "$handoff"/*.lib "$handoff"/*.v "$handoff"/*.spef "$handoff"/*.sdc; do
    ln -s "$(realpath "$file")" "$scratch/$name/$(basename "$file")"
  done
}

spoil_sdc() {
  local file=$1 line=$2
  rm "$file"
  { sed -n '1,/^current_design/p' "$(realpath "$handoff/$(basename "$file")")"
    echo "$line"
    sed '1,/^current_design/d' "$(realpath "$handoff/$(basename "$file")")"; } > "$file"
}

append_sdc() {
  local file=$1 line=$2
  rm "$file"
  { cat "$(realpath "$handoff/$(basename "$file")")"; echo "$line"; } > "$file"
}

# name, then the text that the failing session's verdict must hold
cases=(
  "sources_helper|merge_bank func SS: FAIL .*does not stand alone"
  "calls_proc|iocb_top func SS: FAIL .*does not stand alone"
  "unknown_port|ingress shift SS: FAIL .*s_awready_spare"
  "quiet_port|ingress shift SS: FAIL get_ports s_awready_spare .*finds nothing"
  "unknown_clock|ingress func SS: FAIL read_sdc"
  "setup_miss|merge_bank func SS: FAIL setup -"
  "missing_view|merge_bank func SS: FAIL .*merge_bank.typical.lib is missing"
  "empty_abstract|iocb_top func SS: FAIL .*iocb_top.lef is empty"
  "wrong_parasitics|iocb_top func SS: FAIL .*iocb_top.spef does not hold iocb_top"
  "missing_partition_view|iocb_top func FF: FAIL .*ingress.fast.lib is missing"
)

failed_as_expected=0
for entry in "${cases[@]}"; do
  name=${entry%%|*}
  expected=${entry#*|}
  make_case "$name"
  folder=$scratch/$name
  case $name in
    sources_helper)  spoil_sdc "$folder/merge_bank.func.sdc" "source /opt/signoff/sdc.tcl" ;;
    calls_proc)      spoil_sdc "$folder/iocb_top.func.sdc" "set_input_delay 560 -max {*}[at_mean_arrival clk] [get_ports {s_awvalid}]" ;;
    unknown_port)    spoil_sdc "$folder/ingress.shift.sdc" "set_load -pin_load 5.0 [get_ports {s_awready_spare}]" ;;
    quiet_port)      spoil_sdc "$folder/ingress.shift.sdc" "set_load -pin_load 5.0 [list [get_ports {s_awready}] [get_ports -quiet {s_awready_spare}]]" ;;
    unknown_clock)   spoil_sdc "$folder/ingress.func.sdc" "set_input_delay 100 -clock core_clk [get_ports {s_awvalid}]" ;;
    setup_miss)      append_sdc "$folder/merge_bank.func.sdc" "set_clock_uncertainty -setup 1000.0 clk" ;;
    missing_view)    rm "$folder/merge_bank.typical.lib" ;;
    empty_abstract)  rm "$folder/iocb_top.lef"; : > "$folder/iocb_top.lef" ;;
    wrong_parasitics) ln -sf "$(realpath "$handoff/merge_bank.spef")" "$folder/iocb_top.spef" ;;
    missing_partition_view) rm "$folder/ingress.fast.lib" ;;
  esac

  $make_command --no-print-directory handoff-check HANDOFF="$folder" > "$folder.log" 2>&1
  status=$?
  if [ $status -ne 0 ] && grep -E -q "$expected" "$folder/../$name-check/summary.txt"; then
    echo "case $name: failed as expected ($(grep -E -m1 "$expected" "$folder/../$name-check/summary.txt"))"
    failed_as_expected=$((failed_as_expected + 1))
  else
    echo "case $name: NOT CAUGHT, exit $status (see $folder.log)"
  fi
done

if [ $failed_as_expected -eq ${#cases[@]} ]; then
  echo "handoff_cases: PASS, $failed_as_expected of ${#cases[@]} bad folders failed the check"
else
  echo "handoff_cases: FAIL, $failed_as_expected of ${#cases[@]} bad folders failed the check"
  exit 1
fi
