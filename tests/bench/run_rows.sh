#!/usr/bin/env bash
# ============================================================================
# run_rows.sh  Top testbench at 16 rows per pass
# ============================================================================

set -u

cd "$(dirname "$0")/../.."

rows=${BENCH_ROWS:-16}
work=${SIM_BUILD:-build/bench_rows}/r${rows}
simulate=${SIMULATE:-tools/sim_run.sh}

# Runs of design.json that assume R = 48 are left out. Workload, dense and
# review time the dense and pairs_unusable allocations with the next run's
# 96 flush writes inside the 96-row scan (W = 96), and review also bounds
# map reads by the end of that scan. At R = 16 the scan meets only the first
# 16-row flush, and the dense case takes 138 cycles against 218. The case
# files give rows by absolute number and serve at any R, though last_row
# then fails in the last local row of two passes out of six.
skipped="workload dense review"
if [ "$rows" -eq 48 ]; then
    skipped=""
fi

# ----------------------------------------------------------------------------
# RTL copy
# ----------------------------------------------------------------------------
rm -rf "$work"
mkdir -p "$work"
cp -r rtl "$work/rtl"
config=$work/rtl/common/btr_config.vh
sed -i "s/^\`define BTR_ROWS_PER_PASS .*/\`define BTR_ROWS_PER_PASS ${rows}/" "$config"
if ! grep -qx "\`define BTR_ROWS_PER_PASS ${rows}" "$config"; then
    echo "FAIL  ${config} does not set ${rows} rows per pass"
    exit 1
fi

{
    echo "+incdir+$work/rtl/common"
    printf '%s\n' "$work"/rtl/common/*.v "$work"/rtl/tile/*.v "$work"/rtl/top/*.v
    echo tests/models/asap7_cells.v
    echo tests/models/fakeram7_256x34.v
    echo tests/bench/btr_top_tb.sv
} > "$work/files.f"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# One line per plusargs entry of design.json, with the first clock's period
# added last as the sign-off's bench check adds it
entries=$(python3 -c '
import json, sys
design = json.load(open("design.json"))
skipped = set(sys.argv[1].split())
period = design["clocks"][0]["period_ns"]
for entry in design["bench"]["plusargs"]:
    tests = [word[len("+test="):] for word in entry.split() if word.startswith("+test=")]
    names = set(",".join(tests).split(","))
    if names & skipped:
        print("skip", entry.replace(" ", ":"))
    else:
        print("run", entry.replace(" ", ":") + ":+period_ns=" + str(period))
' "$skipped") || { echo "FAIL  design.json unreadable"; exit 1; }

passed=0
failed=0
skips=0
while read -r action entry; do
    name=${entry%%:+period_ns=*}
    name=${name//+/}
    name=${name//:/,}
    if [ "$action" = skip ]; then
        echo "skip  ${name} (assumes R = 48)"
        skips=$((skips + 1))
        continue
    fi
    log=$work/${name}.log
    start=$SECONDS
    "$simulate" "$log" "$work/files.f" btr_top_tb ${entry//:/ }
    if grep -sqx 'BENCH PASS' "$log" && ! grep -sq 'BENCH FAIL' "$log"; then
        echo "pass  ${name} ($((SECONDS - start)) s)"
        passed=$((passed + 1))
    else
        echo "FAIL  ${name} ($((SECONDS - start)) s), ${log}:"
        grep -sE '^(ERROR|BENCH|watchdog)' "$log" | head -n 6 | sed 's/^/      /'
        failed=$((failed + 1))
    fi
    grep -s '^FIGURE' "$log" | sed 's/^/      /'
done <<< "$entries"

echo "${passed} passed, ${failed} failed, ${skips} skipped"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
