#!/usr/bin/env bash
# ============================================================================
# ci.sh  Landing checks, side by side where their inputs allow
# ============================================================================

set -u
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "${log_dir}"
rm -f "${log_dir}"/*.result "${log_dir}"/*.summary

STEPS="model-selftest tile-function top-function bench-rows
    tile-flow tile-gate tile-floorplan tile-early tile-equivalence tile-parasitics
    top-flow top-gate top-floorplan top-early top-equivalence top-parasitics
    flat-timing port-skew layout-checks netlist-checks"

# A cancelled run takes its steps down with it
trap 'trap - INT TERM; kill 0' INT TERM

clock() {
    printf '%d:%02d' $((SECONDS / 60)) $((SECONDS % 60))
}

# Run one step and keep its log. A step whose inputs come from a failed step
# fails without running, because it would only start that build again beside
# the other steps. Several input steps are separated by commas.
step() {
    local name=$1 needs=$2
    shift 2
    local log=${log_dir}/${name}.log
    local summary=${log_dir}/${name}.summary
    local start=${SECONDS}
    local result=FAIL
    local failed_input=""
    local input
    for input in ${needs//,/ }; do
        if [ "${input}" != - ] && [ "$(cat "${log_dir}/${input}.result" 2>/dev/null)" != pass ]; then
            failed_input=${input}
        fi
    done
    if [ -n "${failed_input}" ]; then
        echo "not run: ${failed_input} failed" > "${log}"
    elif "$@" > "${log}" 2>&1; then
        result=pass
    fi
    echo "${result}" > "${log_dir}/${name}.result"

    {
        if [ "${result}" = pass ]; then
            echo "pass  ${name} ($((SECONDS - start)) s, done at $(clock))"
        else
            echo "FAIL  ${name} ($((SECONDS - start)) s, done at $(clock)), last lines of ${log}:"
            tail -n 25 "${log}" | sed 's/^/      /'
        fi
        grep -E '^(PASS|FAIL|OPEN|SIGNOFF|ci-gate|floorplan|FLOORPLAN|TOP FLOORPLAN)' "${log}" \
            | sed 's/^/      /' | tail -n 12
    } > "${summary}"
    flock "${log_dir}/summary.lock" cat "${summary}" 2>/dev/null || cat "${summary}"
}

# ----------------------------------------------------------------------------
# Model and benches
# ----------------------------------------------------------------------------
# The top's mutants took about 6 GB on 8 cores and 9 GB on all 15, in much
# the same time, so the function checks are held to a few cores beside the
# layout.
function_checks=lock,design,bench,coverage,mutants

step model-selftest - python3 model/btr_model.py selftest &
step tile-function - signoff run signoff/btr_tile.toml -j 4 --only ${function_checks} \
    --out build/signoff/ci_tile_function &
step top-function - signoff run signoff/btr_top.toml -j 8 --only ${function_checks} \
    --out build/signoff/ci_top_function &

# The top bench on a copy of the RTL at 16 rows per pass
step bench-rows - make bench-rows &

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# The tile's checks run beside the top's flow, and the top's checks side by
# side. Each make call only reads what the flow steps built, so they can
# share the build folder.

# The top's early run takes longest and reads only the placed top, so it
# starts as soon as placement has passed.
top_flow() {
    make top-place || return 1
    echo pass > "${log_dir}/top-place.result"
    make top-final
}

# Wait until the first step has a result or the second has ended
await() {
    until [ -e "${log_dir}/$1.result" ] || [ -e "${log_dir}/${2:-$1}.result" ]; do
        sleep 10
    done
}

layout() {
    step tile-flow - make tile-final tile-views

    {
        step tile-gate - python3 scripts/ci_gate.py btr_tile build/btr_tile/flow/logs/asap7/btr_tile/base --need route
        step tile-floorplan tile-flow make tile-check tile-check-final
        step tile-early tile-flow make tile-early
        step tile-equivalence tile-flow make tile-equiv
    } &

    # Flat timing reads sign-off's extraction of each level, which a run of
    # the parasitics check alone writes, and for the top the constraints that
    # sign-off's slack check writes out for each mode and corner, which name
    # the registers that the port budgets count from. The extraction takes
    # about 2 min for the tile on 2 cores and 16 min for the top on 4.
    step tile-parasitics tile-flow signoff run signoff/btr_tile.toml --only parasitics \
        --out build/signoff/ci_tile_parasitics -j 2 &

    {
        await top-place top-flow
        step top-early top-place make top-early
    } &

    step top-flow tile-flow top_flow

    {
        step top-parasitics top-flow signoff run signoff/btr_top.toml --only parasitics,slack \
            --out build/signoff/ci_top_parasitics -j 4
        await tile-parasitics
        step flat-timing top-parasitics,tile-parasitics scripts/listed.py flat_timing make check-flat-timing \
            FLAT_TOP_RUN=build/signoff/ci_top_parasitics FLAT_TILE_RUN=build/signoff/ci_tile_parasitics
    } &

    step layout-checks top-flow make -k -j 3 checks-clamps checks-slvt checks-utilization &
    step port-skew top-flow scripts/listed.py port_skew_btr_top make checks-port-skew &
    step top-gate - python3 scripts/ci_gate.py btr_top build/btr_top/flow/logs/asap7/btr_top/base --need route
    step top-floorplan top-flow make top-check top-check-final
    step top-equivalence top-flow make top-equiv
    step netlist-checks top-flow make -k sim-power-off sim-four-state sim-scan-shift
    wait
}

layout &
wait

# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------
# A step that left no result, such as one in a lane that died, fails too.
passed=0
failed=0
failures=""
for name in ${STEPS}; do
    if [ "$(cat "${log_dir}/${name}.result" 2>/dev/null)" = pass ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures="${failures} ${name}"
        [ -e "${log_dir}/${name}.result" ] || echo "FAIL  ${name} (no result)"
    fi
done

echo "${passed} passed, ${failed} failed in $(clock)"
if [ "${failed}" -ne 0 ]; then
    echo "failed steps:${failures}"
    exit 1
fi
