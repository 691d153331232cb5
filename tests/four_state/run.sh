#!/usr/bin/env bash
# ============================================================================
# run.sh  Four-state reset check of the tile or top
# ============================================================================

set -u

cd "$(dirname "$0")/../.."

usage() {
    echo "usage: tests/four_state/run.sh [--plant] tile|top [TILE_NETLIST [TOP_NETLIST]]"
    echo "  no netlist runs the RTL, a tile netlist alone is linked into the RTL top"
    echo "  --plant keeps the resets low"
    exit 2
}

plant=none
if [ "${1:-}" = "--plant" ]; then
    plant=no_reset
    shift
fi
level=${1:-}
case "$level" in tile|top) ;; *) usage ;; esac
tile_netlist=${2:-}
top_netlist=${3:-}

work=${SIM_BUILD:-build/sim_checks}/four_state/$level
mkdir -p "$work"
simulate=${SIMULATE:-tools/sim_run.sh}
start=$(date +%s)

{
    echo "+incdir+rtl/common"
    if [ -n "$tile_netlist" ]; then
        tests/four_state/kit_models.sh "$work/kit"
        echo "$tile_netlist"
    else
        echo tests/models/asap7_cells.v
        printf '%s\n' rtl/tile/*.v
    fi
    if [ "$level" = top ]; then
        echo "+define+FOUR_STATE_TOP"
        echo tests/models/fakeram7_256x34.v
        if [ -n "$top_netlist" ]; then
            echo "$top_netlist"
        else
            printf '%s\n' rtl/top/*.v
        fi
    fi
    if [ -z "$tile_netlist" ] || [ "$level" = top ] && [ -z "$top_netlist" ]; then
        printf '%s\n' rtl/common/*.v
    fi
    echo tests/four_state/four_state_tb.sv
} > "$work/files.f"

"$simulate" "$work/sim.log" "$work/files.f" four_state_tb +plant="$plant"
status=$?
grep -E '^(cycle|FOUR-STATE)' "$work/sim.log"
seconds=$(( $(date +%s) - start ))
what="tile ${tile_netlist:-RTL}"
if [ "$level" = top ]; then
    what="top ${top_netlist:-RTL} with tile ${tile_netlist:-RTL}"
fi

if [ "$status" = 0 ] && grep -q '^FOUR-STATE PASS' "$work/sim.log"; then
    echo "four-state: PASS  $what, ${seconds} s"
    exit 0
fi
echo "four-state: FAIL  $what (see $work/sim.log), ${seconds} s"
exit 1
