#!/usr/bin/env bash
# Builds the defect bench with Verilator and runs each named run (all of them by default).
# A run passes only when it prints BENCH PASS as its verdict, with no BENCH FAIL or failed assertion; a build failure, a crash, a missing run or
# any other last line fails.
# Usage: tb/defects/run_defects.sh [run ...]   (BUILD selects the build folder, default build)
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${BUILD:-build}/defects
runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
    runs=(reopen_soon reopen_repeated timeout_reopen flush_open_frame flush_wait_enable tx_rate rrdy_after_blocked credit_timer_restart abort_lost_sof ack_at_timeout)
fi
command -v verilator >/dev/null 2>&1 || { echo "defects: verilator is missing"; exit 1; }
command -v python3 >/dev/null 2>&1 || { echo "defects: python3 is missing"; exit 1; }

mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
[ ${#rtl[@]} -gt 0 ] || { echo "defects: no RTL files in design.json"; exit 1; }

rm -rf "$build"
mkdir -p "$build"

# Kit models of the cells that the RTL instantiates, under their L-threshold names (run-time copies)
[ -n "${FLOW_HOME:-}" ] || { echo "defects: FLOW_HOME is not set"; exit 1; }
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
[ -d "$stdcell" ] || { echo "defects: no ASAP7 cell models in $stdcell"; exit 1; }
models=$build/cells.v
echo '`timescale 1ns/1ps' > "$models"
awk '/^primitive /{keep = !seen[$2]++} keep{print} /^endprimitive/{keep = 0}' "$stdcell"/*.v >> "$models"
for cell in $(grep -ohE '\b[A-Za-z0-9]+_ASAP7_75t_L\b' "${rtl[@]}" | sort -u); do
    kit=${cell%_L}_R
    before=$(wc -l < "$models")
    awk -v name="$kit" '$1 == "module" && $2 == name {keep = 1} keep{print} /^endmodule/{keep = 0}' \
        "$stdcell"/*.v | sed "s/\b$kit\b/$cell/" >> "$models"
    [ "$(wc -l < "$models")" -gt "$before" ] || { echo "defects: no kit model for $cell"; exit 1; }
done
if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
        -Itb -Itb/defects --top-module sll_defect_tb -j 4 \
        --Mdir "$build/obj" -o sll_defect_tb \
        "$models" tb/models/fakeram_256x64.v "${rtl[@]}" tb/defects/sll_defect_tb.sv \
        > "$build/build.log" 2>&1; then
    echo "defects: the bench does not build, see $build/build.log"
    tail -n 30 "$build/build.log"
    exit 1
fi

failed=()
for run in "${runs[@]}"; do
    log="$build/$run.log"
    timeout 600 "$build/obj/sll_defect_tb" "+test=$run" +period_ns=0.888 > "$log" 2>&1
    rc=$?
    last=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
    if [ $rc -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -qE "BENCH FAIL|^%Error|Assertion failed" "$log"; then
        echo "defects: PASS $run ($(grep -o 'finished after [0-9]* cycles' "$log" | head -n 1))"
    else
        echo "defects: FAIL $run (exit $rc, verdict: ${last:-none}), log $log"
        grep -m 5 "ERROR" "$log"
        failed+=("$run")
    fi
done
echo "defects: ${#failed[@]} of ${#runs[@]} runs failed${failed[*]:+: ${failed[*]}}"
[ ${#failed[@]} -eq 0 ]
