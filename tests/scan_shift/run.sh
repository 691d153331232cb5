#!/usr/bin/env bash
# ============================================================================
# run.sh  Scan shift check of a tile or top netlist
# ============================================================================

set -u

cd "$(dirname "$0")/../.."

usage() {
    echo "usage: tests/scan_shift/run.sh [--plant] TILE_NETLIST [TOP_NETLIST]"
    echo "  with a top netlist its 36 chains are shifted with the clamps open and"
    echo "  again closed, else the 4 of the tile"
    echo "  --plant cuts one chain of the tile, and one top segment, in copies"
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
scratch=${SIM_BUILD:-build/sim_checks}/scan_shift

if [ -n "$top_netlist" ]; then
    top=btr_top
    chains=36
    define=+define+SCAN_TOP
    runs=(open closed)
    netlists=("$top_netlist" "$tile_netlist")
else
    top=btr_tile
    chains=4
    define=
    runs=(tile)
    netlists=("$tile_netlist")
fi

declare -A work label traced seconds
for run in "${runs[@]}"; do
    if [ "$run" = tile ]; then
        work[$run]=$scratch/$top
        label[$run]=$top
    else
        work[$run]=$scratch/$top/$run
        label[$run]="$top clamps $run"
    fi
    mkdir -p "${work[$run]}"
done

# Missing netlists
for file in "${netlists[@]}"; do
    if [ ! -s "$file" ]; then
        for run in "${runs[@]}"; do
            echo "scan-shift: FAIL  ${label[$run]}, no netlist at $file"
        done
        exit 1
    fi
done

# Chains traced through the netlists
for run in "${runs[@]}"; do
    start=$(date +%s)
    options=(--top "$top" --chains "$chains")
    if [ "$run" != tile ]; then
        options+=(--clamps "$run" --own-chains 4)
    fi
    python3 tests/scan_shift/trace_chains.py "${options[@]}" \
        --table "${work[$run]}/chains.hex" --flops "${work[$run]}/flops.txt" \
        "${netlists[@]}" > "${work[$run]}/trace.log" 2>&1
    traced[$run]=$?
    cat "${work[$run]}/trace.log"
    seconds[$run]=$(( $(date +%s) - start ))
done

# Planted cuts
# The tile cut is invisible with the clamps closed, so the top also has one
# flop half way along the last segment cut off.
planted=1
if [ "$plant" = 1 ]; then
    planted=0
    cut_tile=$scratch/$top/btr_tile_cut.v
    # One scan input of the tile, about half way down its chain
    awk '/\.SI\(/ { count++; if (count == 1500) { sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)"); print "planted: " $0 > "/dev/stderr"; cut = 1 } }
         { print }
         END { exit !cut }' "$tile_netlist" > "$cut_tile" && planted=1
    netlists=("$cut_tile")

    if [ -n "$top_netlist" ]; then
        segment_flop=$(awk -v chain=$(( chains - 1 )) '$1 == chain && $2 == "-" { names[count++] = $3 }
                            END { if (count) print names[int(count / 2)] }' "${work[closed]}/flops.txt")
        cut_top=$scratch/$top/btr_top_cut.v
        awk -v name="$segment_flop" '
            { instance = $2; sub(/^\\/, "", instance) }
            name != "" && $1 ~ /^SDFH/ && instance == name { armed = 1 }
            armed && /\.SI\(/ { sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)"); print "planted: " name " " $0 > "/dev/stderr"; armed = 0; cut = 1 }
            { print }
            END { exit !cut }' "$top_netlist" > "$cut_top" || planted=0
        netlists=("$cut_top" "$cut_tile")
    fi
fi

# Shift runs
failed=0
for run in "${runs[@]}"; do
    start=$(date +%s)
    here=${work[$run]}

    # Shift long enough for the longest chain, even one over the bound
    longest=$(awk '/^chain/ { if ($3 > n) n = $3 } END { print n + 0 }' "$here/trace.log")
    shift_limit=$(( longest > 1600 ? longest : 1600 ))
    traced_line=$(tail -1 "$here/trace.log")

    {
        echo "+incdir+rtl/common"
        [ -n "$define" ] && echo "$define"
        echo "+define+SCAN_SHIFT_LIMIT=$shift_limit"
        tests/four_state/kit_models.sh "$here/kit"
        printf '%s\n' "${netlists[@]}"
        echo tests/models/fakeram7_256x34.v
        echo tests/scan_shift/scan_shift_tb.sv
    } > "$here/files.f"

    plusargs=(+table="$here/chains.hex")
    if [ "$run" = closed ]; then
        plusargs+=(+clamps_closed)
    fi
    "$simulate" "$here/sim.log" "$here/files.f" scan_shift_tb "${plusargs[@]}"
    status=$?
    grep '^chain' "$here/sim.log"
    seconds[$run]=$(( ${seconds[$run]} + $(date +%s) - start ))

    shifted=$(grep -o '^SCAN-SHIFT.*' "$here/sim.log" || echo "SCAN-SHIFT FAIL  no result")
    shifted=${shifted#SCAN-SHIFT }
    if [ "$planted" = 1 ] && [ "$status" = 0 ] && [ "${traced[$run]}" = 0 ] && grep -q '^SCAN-SHIFT PASS' "$here/sim.log"; then
        echo "scan-shift: PASS  ${label[$run]}, $chains chains, longest $longest flops, ${seconds[$run]} s"
        continue
    fi
    reason="simulation ${shifted%%  *} (${shifted#*  }), $traced_line"
    if [ "$planted" = 0 ]; then
        reason="cut not planted, $reason"
    fi
    echo "scan-shift: FAIL  ${label[$run]}, $reason (see $here), ${seconds[$run]} s"
    failed=1
done
exit $failed
