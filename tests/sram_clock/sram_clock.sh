#!/usr/bin/env bash
# SRAM clock gate check
set -uo pipefail

fail() {
    echo "[sram-clock] error: $*"
    echo "SRAM CLOCK FAIL"
    exit 1
}

[ $# -ge 1 ] || fail "usage: $0 WORK_DIR [bad]"
work=$1
kind=${2:-good}
root=$(cd "$(dirname "$0")/../.." && pwd)
bench=$root/tests/sram_clock/sll_sram_clock_tb.sv
sram_model=$root/tb/models/fakeram_256x64.v
gate_model=$root/tb/scan/icg_model.v
gate=$root/rtl/common/sll_clock_gate.sv
wrapper=$root/rtl/lane/sll_sram.sv
limit=${SRAM_CLOCK_TIMEOUT:-600}

# Check the tools and inputs
for tool in iverilog vvp verilator timeout awk sed grep make; do
    command -v "$tool" >/dev/null || fail "$tool is not on PATH"
done
for file in "$bench" "$sram_model" "$gate_model" "$gate" "$wrapper"; do
    [ -s "$file" ] || fail "missing or empty $file"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
[ -d "$stdcell" ] || fail "no ASAP7 cell models in $stdcell"
mkdir -p "$work" || fail "cannot create $work"

# Copy the kit model of the clock gate under its L-threshold name, for Icarus
kit_models=$work/cells.v
echo '`timescale 1ns/1ps' > "$kit_models"
awk '/^primitive /{keep = !seen[$2]++} keep{print} /^endprimitive/{keep = 0}' "$stdcell"/*.v >> "$kit_models"
awk '$1 == "module" && $2 == "ICGx1_ASAP7_75t_R" {keep = 1} keep{print} /^endmodule/{keep = 0}' "$stdcell"/*.v \
    | sed 's/\bICGx1_ASAP7_75t_R\b/ICGx1_ASAP7_75t_L/' >> "$kit_models"
grep -q '^module ICGx1_ASAP7_75t_L' "$kit_models" || fail "no kit model for ICGx1_ASAP7_75t_L"

# Run the bench on one copy of the wrapper in both simulators; print the first error and return nonzero on a failure
run_case() {
    local name=$1 source=$2
    local dir=$work/$name
    mkdir -p "$dir"
    rm -rf "$dir"/*

    # Icarus, with the kit model of the clock gate
    if ! iverilog -g2012 -o "$dir/icarus.vvp" -s sll_sram_clock_tb "$bench" "$kit_models" "$sram_model" "$gate" \
        "$source" > "$dir/icarus_compile.log" 2>&1; then
        echo "[sram-clock] $name: Icarus compilation failed, see $dir/icarus_compile.log"
        return 2
    fi
    timeout "$limit" vvp -n "$dir/icarus.vvp" > "$dir/icarus.log" 2>&1
    local icarus_status=$?
    local icarus_asserts
    icarus_asserts=$(grep -c "^ERROR: .*sll_sram.sv" "$dir/icarus.log")
    grep -E '^\[' "$dir/icarus.log" | sed "s/^/[sram-clock] $name, Icarus: /" | head -n 14

    # Verilator, with the bench's behavioural clock gate
    if ! verilator --binary --timing -j 1 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
        --top-module sll_sram_clock_tb --Mdir "$dir/obj" -o bench \
        "$bench" "$gate_model" "$sram_model" "$gate" "$source" > "$dir/verilator_compile.log" 2>&1; then
        echo "[sram-clock] $name: Verilator build failed, see $dir/verilator_compile.log"
        return 2
    fi
    timeout "$limit" "$dir/obj/bench" > "$dir/verilator.log" 2>&1
    local verilator_status=$?
    local verilator_asserts
    verilator_asserts=$(grep -c 'sll_sram\.sv:[0-9]*: Assertion failed' "$dir/verilator.log")

    local icarus_verdict verilator_verdict
    icarus_verdict=$(grep -E '^SRAM CLOCK (PASS|FAIL)' "$dir/icarus.log" | tail -n 1)
    verilator_verdict=$(grep -E '^SRAM CLOCK (PASS|FAIL)' "$dir/verilator.log" | tail -n 1)
    echo "[sram-clock] $name: Icarus exit $icarus_status, '${icarus_verdict:-no verdict}', $icarus_asserts RTL assertion failures"
    echo "[sram-clock] $name: Verilator exit $verilator_status, '${verilator_verdict:-no verdict}', $verilator_asserts RTL assertion failures"
    grep -m 1 -E '^\[[0-9]+\] ERROR' "$dir/icarus.log" | sed "s/^/[sram-clock] $name, first bench error: /"
    grep -m 1 'Assertion failed' "$dir/verilator.log" | sed "s/^/[sram-clock] $name, Verilator: /"

    # Pass only with both verdicts, both exits clean and no assertion failure
    [ "$icarus_status" -eq 0 ] && [ "$verilator_status" -eq 0 ] \
        && [ "$icarus_verdict" = "SRAM CLOCK PASS" ] && [ "$verilator_verdict" = "SRAM CLOCK PASS" ] \
        && [ "$icarus_asserts" -eq 0 ] && [ "$verilator_asserts" -eq 0 ]
}

if [ "$kind" = good ]; then
    echo "[sram-clock] wrapper $wrapper, work folder $work"
    run_case good "$wrapper" || fail "the bench or an RTL assertion failed"
    echo "SRAM CLOCK PASS"
    exit 0
fi
[ "$kind" = bad ] || fail "unknown kind $kind"

# Break the clock gate in copies of the wrapper; each copy must fail in both simulators
# The RTL assertion is not armed during reset, so only the bench's edge count sees a gate that stays shut then.
declare -A breaks=(
    [enable_high]='s/^    \.enable      (clock_enable),/    .enable      (1'"'"'b1),/'
    [no_bist_leg]='s/^  assign clock_enable = macro_ce | compare_valid;/  assign clock_enable = (~scan_mode \& chip_enable) | compare_valid;/'
    [no_scan_hold]='s/^  assign clock_enable = macro_ce | compare_valid;/  assign clock_enable = (bist_sel ? bist_valid : chip_enable) | compare_valid;/'
    [no_compare_edge]='s/^  assign clock_enable = macro_ce | compare_valid;/  assign clock_enable = macro_ce;/'
    [no_test_enable]='s/^    \.test_enable (scan_en),/    .test_enable (1'"'"'b0),/'
    [no_reset_open]='/u_clock_gate (/,/);/s/^    \.rst_n       (rst_n),/    .rst_n       (1'"'"'b1),/'
)
missed=0
for name in enable_high no_bist_leg no_scan_hold no_compare_edge no_test_enable no_reset_open; do
    mkdir -p "$work/$name"
    copy=$work/${name}_sll_sram.sv
    sed "${breaks[$name]}" "$wrapper" > "$copy"
    if cmp -s "$copy" "$wrapper"; then
        fail "$name left the wrapper unchanged"
    fi
    echo "[sram-clock] $name: $(diff "$wrapper" "$copy" | grep '^>' | sed 's/^> *//')"
    run_case "$name" "$copy"
    status=$?
    [ $status -ne 2 ] || fail "$name could not be built"
    icarus_asserts=$(grep -c "^ERROR: .*sll_sram.sv" "$work/$name/icarus.log")
    verilator_asserts=$(grep -c 'sll_sram\.sv:[0-9]*: Assertion failed' "$work/$name/verilator.log")
    icarus_failed=$(grep -c '^SRAM CLOCK FAIL' "$work/$name/icarus.log")
    if [ "$icarus_failed" -eq 0 ] && [ "$icarus_asserts" -eq 0 ]; then
        echo "[sram-clock] $name: Icarus passed it"
        missed=$((missed + 1))
    elif ! grep -qE 'Assertion failed|SRAM CLOCK FAIL' "$work/$name/verilator.log"; then
        echo "[sram-clock] $name: Verilator passed it"
        missed=$((missed + 1))
    else
        echo "[sram-clock] $name: caught, RTL assertion failures $icarus_asserts (Icarus) and $verilator_asserts (Verilator)"
    fi
done
[ $missed -eq 0 ] || fail "$missed broken clock gates not caught"
echo "SRAM CLOCK BAD CASES CAUGHT"
