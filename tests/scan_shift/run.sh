#!/usr/bin/env bash
# ============================================================================
# run.sh  Scan shift check of a tile or top netlist
# ============================================================================

set -u

cd "$(dirname "$0")/../.."

usage() {
    echo "usage: tests/scan_shift/run.sh [--plant] TILE_NETLIST [TOP_NETLIST]"
    echo "  with a top netlist its 36 chains are shifted, else the 4 of the tile"
    echo "  --plant cuts one chain of the tile in a copy of the netlist"
    exit 2
}

plant=0
if [ "${1:-}" = "--plant" ]; then
    plant=1
    shift
fi
tile_netlist=${1:-}
case "$tile_netlist" in ""|-*) usage ;; esac
top_netlist=${2:-}

simulate=${SIMULATE:-tools/sim_run.sh}
start=$(date +%s)

# Chains traced through the netlist
if [ -n "$top_netlist" ]; then
    top=btr_top
    chains=36
    define=+define+SCAN_TOP
    netlists=("$top_netlist" "$tile_netlist")
else
    top=btr_tile
    chains=4
    define=
    netlists=("$tile_netlist")
fi
work=${SIM_BUILD:-build/sim_checks}/scan_shift/$top
mkdir -p "$work"

python3 tests/scan_shift/trace_chains.py --top "$top" --chains "$chains" \
    --table "$work/chains.hex" "${netlists[@]}" > "$work/trace.log" 2>&1
traced=$?
cat "$work/trace.log"

# Shift long enough for the longest chain, even one over the bound
longest=$(awk '/^chain/ { if ($3 > n) n = $3 } END { print n + 0 }' "$work/trace.log")
shift_limit=$(( longest > 1600 ? longest : 1600 ))
traced_line=$(tail -1 "$work/trace.log")

# One scan input of the tile cut off from its chain, about half way down
if [ "$plant" = 1 ]; then
    awk '/\.SI\(/ { count++; if (count == 1500) { sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)"); print "planted: " $0 > "/dev/stderr" } } { print }' \
        "$tile_netlist" > "$work/btr_tile_cut.v"
    tile_netlist=$work/btr_tile_cut.v
    if [ -n "$top_netlist" ]; then
        netlists=("$top_netlist" "$tile_netlist")
    else
        netlists=("$tile_netlist")
    fi
fi

{
    echo "+incdir+rtl/common"
    [ -n "$define" ] && echo "$define"
    echo "+define+SCAN_SHIFT_LIMIT=$shift_limit"
    tests/four_state/kit_models.sh "$work/kit"
    printf '%s\n' "${netlists[@]}"
    echo tests/models/fakeram7_256x34.v
    echo tests/scan_shift/scan_shift_tb.sv
} > "$work/files.f"

"$simulate" "$work/sim.log" "$work/files.f" scan_shift_tb +table="$work/chains.hex"
status=$?
grep '^chain' "$work/sim.log"
seconds=$(( $(date +%s) - start ))

shifted=$(grep -o '^SCAN-SHIFT.*' "$work/sim.log" || echo "SCAN-SHIFT FAIL  no result")
shifted=${shifted#SCAN-SHIFT }
if [ "$status" = 0 ] && [ "$traced" = 0 ] && grep -q '^SCAN-SHIFT PASS' "$work/sim.log"; then
    echo "scan-shift: PASS  $top, $chains chains, longest $longest flops, ${seconds} s"
    exit 0
fi
echo "scan-shift: FAIL  $top, simulation ${shifted%%  *} (${shifted#*  }), $traced_line (see $work), ${seconds} s"
exit 1
