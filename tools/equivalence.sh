#!/usr/bin/env bash
# ============================================================================
# equivalence.sh
# Layout netlist against the RTL with eqcheck
# ============================================================================
set -euo pipefail

level=$1
netlist=$2
work=$(realpath -m "$3")
shift 3
sources=("$@")
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM

# Inputs one folder below a real working folder; eqcheck refuses links
# and inputs beside the job.
rm -rf "$work"
mkdir -p "$work/in"

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

libs=()
for vt in RVT LVT; do
  for family in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                SEQ_${vt}_SS_nldm_220123.lib; do
    libs+=("$lib_dir/asap7sc7p5t_$family")
  done
done
lib_args=()
for lib in "${libs[@]}"; do lib_args+=(--lib "$lib"); done

# ----------------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------------

# The RTL ties the scan outputs low; layout drives them from the chains.
gatesyn ref --top "$level" "${lib_args[@]}" --blackbox fakeregfile_64x64 --blackbox fakeregfile_128x64 \
  --remove-port scan_out --findings "$work/in/findings.txt" \
  -o "$work/in/ref.v" "${sources[@]}" > "$work/ref.log" 2>&1

# ----------------------------------------------------------------------------
# Candidate
# ----------------------------------------------------------------------------

# The candidate's scan outputs become inner wires
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r"(module\s+\w+\s*\()([^;]*?)(\);)",
              lambda m: m.group(1) + ",".join(p for p in m.group(2).split(",") if p.strip() != "scan_out") + m.group(3),
              text, count=1, flags=re.S)
text = re.sub(r"\boutput\s+(\[[^\]]+\]\s*)?scan_out\s*;", lambda m: "wire " + (m.group(1) or "") + "scan_out;", text, count=1)
open(sys.argv[2], "w").write(text)
PY
if [ -d "$(dirname "$netlist")/stages" ]; then
  cp -r "$(dirname "$netlist")/stages" "$work/in/stages"
fi

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------

{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$level'"
  echo "verilog_design2_top: '$level'"
  printf "liberty_files: [%s]\n" "$(printf "'%s', " "${libs[@]}" | sed 's/, $//')"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['clk']"
  echo "constants: {scan_en: 0}"
  [ -d "$work/in/stages" ] && echo "hints: ['in/stages']"
  echo "budget_wall_s: ${EQUIV_WALL_S:-900}"
  echo "threads: ${THREADS:-8}"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
if [ "$status" -ne 0 ]; then
  echo "equivalence: $level netlist is not proved equal to the RTL (exit $status)"
  exit 1
fi
echo "equivalence: $level netlist equals the RTL"
