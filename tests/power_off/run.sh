#!/usr/bin/env bash
# ============================================================================
# run.sh  Tile power-off check of the top
# ============================================================================

set -u

cd "$(dirname "$0")/../.."

usage() {
    echo "usage: tests/power_off/run.sh [--test-mode] [--plant early|stimulus] [TILE_NETLIST [TOP_NETLIST]]"
    echo "  no netlist runs the RTL, a tile netlist alone is linked into the RTL top"
    echo "  --plant early lets the tile outputs go unknown before the clamps close"
    echo "  --plant stimulus adds a failing bond that the case does not list"
    exit 2
}

plusargs=()
mode=functional
while [ "${1:-}" = "--test-mode" ] || [ "${1:-}" = "--plant" ]; do
    if [ "$1" = "--test-mode" ]; then
        plusargs+=(+test_mode)
        mode=test
        shift
    else
        plusargs+=(+plant="${2:-}")
        shift 2 || usage
    fi
done
case "${1:-}" in -*) usage ;; esac
tile_netlist=${1:-}
top_netlist=${2:-}
if [ -n "$top_netlist" ] && [ -z "$tile_netlist" ]; then
    usage
fi

work=${SIM_BUILD:-build/sim_checks}/power_off/$mode
mkdir -p "$work"
rm -f "$work/power_off.vcd"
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
    echo tests/models/fakeram7_256x34.v
    if [ -n "$top_netlist" ]; then
        echo "+define+NETLIST_TOP"
        echo "$top_netlist"
    else
        printf '%s\n' rtl/top/*.v rtl/common/*.v
    fi
    echo tests/power_off/power_off_tb.sv
} > "$work/files.f"

"$simulate" "$work/sim.log" "$work/files.f" power_off_tb +vcd="$work/power_off.vcd" "${plusargs[@]}"
status=$?
grep -E '^(ERROR|tiles|map|POWER-OFF)' "$work/sim.log"

checker=(python3 tests/power_off/x_check.py "$work/power_off.vcd")
if [ -n "$top_netlist" ]; then
    checker+=(--top-netlist "$top_netlist" ${tile_netlist:+--tile-netlist "$tile_netlist"})
fi
"${checker[@]}" > "$work/x_check.log" 2>&1
unknown=$?
cat "$work/x_check.log"

seconds=$(( $(date +%s) - start ))
what="$mode mode, top ${top_netlist:-RTL} with tile ${tile_netlist:-RTL}"
if [ "$status" = 0 ] && [ "$unknown" = 0 ] && grep -q '^POWER-OFF PASS' "$work/sim.log"; then
    echo "power-off: PASS  $what, ${seconds} s"
    exit 0
fi
echo "power-off: FAIL  $what (simulation $status, registers $unknown, see $work), ${seconds} s"
exit 1
