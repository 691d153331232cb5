#!/usr/bin/env bash
# ============================================================================
# ci.sh  Landing checks in order, with one summary line
# ============================================================================

set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""
log_dir=build/ci
mkdir -p "${log_dir}"

# Run one step and keep its log
step() {
    local name=$1
    shift
    local start=${SECONDS}
    if "$@" > "${log_dir}/${name}.log" 2>&1; then
        passed=$((passed + 1))
        echo "pass  ${name} ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures="${failures} ${name}"
        echo "FAIL  ${name} ($((SECONDS - start)) s), last lines of ${log_dir}/${name}.log:"
        tail -n 25 "${log_dir}/${name}.log" | sed 's/^/      /'
    fi
    grep -E '^(PASS|FAIL|OPEN|SIGNOFF|ci-gate|floorplan|FLOORPLAN|TOP FLOORPLAN)' "${log_dir}/${name}.log" | sed 's/^/      /' | tail -n 12
}

# Model and benches
step model-selftest     python3 model/btr_model.py selftest
step tile-function      signoff run signoff/btr_tile.toml --only lock,design,bench,mutants --out build/signoff/ci_tile_function
step top-function       signoff run signoff/btr_top.toml --only lock,design,bench,mutants --out build/signoff/ci_top_function

# Tile at full size through detailed routing
step tile-flow          make tile-final tile-views
step tile-gate          python3 scripts/ci_gate.py btr_tile build/btr_tile/flow/logs/asap7/btr_tile/base --need route
step tile-floorplan     make tile-check tile-check-final
step tile-early         make tile-early
step tile-equivalence   make tile-equiv

# Top at full size through detailed routing and GDS
step top-flow           make top-final
step top-gate           python3 scripts/ci_gate.py btr_top build/btr_top/flow/logs/asap7/btr_top/base --need route
step top-floorplan      make top-check top-check-final
step top-early          make top-early
step top-equivalence    make top-equiv

# Own checks on the routed levels that need no sign-off report
step flat-timing        make check-flat-timing
step layout-checks      make -k checks-clamps checks-slvt checks-utilization
step netlist-checks     make -k sim-power-off sim-four-state sim-scan-shift

echo "${passed} passed, ${failed} failed"
if [ "${failed}" -ne 0 ]; then
    echo "failed steps:${failures}"
    exit 1
fi
