#!/usr/bin/env bash
# ============================================================================
# sim_run.sh  One poppy run of a testbench
# ============================================================================

set -u

if [ $# -lt 3 ]; then
    echo "usage: tools/sim_run.sh LOG FILELIST TOP [PLUSARGS...]"
    exit 2
fi
log=$1
filelist=$2
top=$3
shift 3

# Cell models run without their specify blocks, in four states from X.
# poppy exits 1 on $error, $fatal or a failed assertion.
poppy sim -f "$filelist" --top "$top" --seed "${SIM_SEED:-1}" \
    --threads "${SIM_THREADS:-4}" --build-threads "${SIM_THREADS:-4}" \
    -nospecify "$@" > "$log" 2>&1
