#!/usr/bin/env bash
# ============================================================================
# kit_models.sh  File list of the ASAP7 cell models
# ============================================================================

# The kit ships models of its RVT cells only. Netlists also use LVT cells,
# whose function is the same, so renamed copies are made in SCRATCH, outside
# the repository.

set -eu

scratch=$1
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

mkdir -p "$scratch"
for file in "$models"/asap7sc7p5t_*_RVT_*.v; do
    name=$(basename "$file" .v)
    sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$file" > "$scratch/${name/RVT/LVT}.v"
    echo "-v $file"
    echo "-v $scratch/${name/RVT/LVT}.v"
done
echo "-v $models/empty.v"
