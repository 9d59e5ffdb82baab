#!/bin/bash
# ============================================================================
# simulate.sh
# Four-state simulation of a file list
# ============================================================================

# simulate.sh FILES.f TOP SEED [PLUSARGS..], with a dump of every signal to
# the file VCD when it is set
files=$1
top=$2
seed=$3
shift 3
exec poppy sim -f "$files" --top "$top" --seed "$seed" --threads "${SIM_THREADS:-2}" -nospecify ${VCD:+-vcd "$VCD"} "$@"
