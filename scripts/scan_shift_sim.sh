#!/usr/bin/env bash
# Scan shift simulation
set -euo pipefail

if [ $# -lt 3 ]; then
    echo "usage: $0 WORK_DIR CHAIN_LIST NETLIST [BLOCK_NETLIST...]" >&2
    echo "SCAN FAIL"
    exit 1
fi
work=$1
chain_list=$2
shift 2
netlists=("$@")
root=$(cd "$(dirname "$0")/.." && pwd)
bench_dir=$root/tb/scan
lib_dir=$root/build/platform/lib

fail() {
    echo "[scan-sim] error: $*"
    echo "SCAN FAIL"
    exit 1
}

# Check the tools and inputs
for tool in yosys iverilog vvp awk timeout; do
    command -v "$tool" >/dev/null || fail "$tool is not on PATH"
done
for file in "$chain_list" "${netlists[@]}" "$bench_dir/scan_shift_checker.sv" "$bench_dir/icg_model.v" \
    "$bench_dir/fakeram_256x64_shift.v"; do
    [ -s "$file" ] || fail "missing or empty $file"
done
level=$(awk 'NR == 1 && $1 == "#" { print $2 }' "$chain_list")
bench=$bench_dir/${level}_scan_tb.sv
[ -n "$level" ] && [ -f "$bench" ] || fail "no testbench for the level named in $chain_list"
mkdir -p "$work"
echo "[scan-sim] $level, chains from $chain_list, netlists ${netlists[*]}"

# Build the cell models from Liberty
# Every Vt flavour is read, so no cell needs renaming. The clock gate has no Liberty function and gets
# its own model under each name that the netlists use.
shopt -s nullglob
libs=("$lib_dir"/asap7sc7p5t_*_TT_nldm_*.lib)
shopt -u nullglob
[ ${#libs[@]} -eq 15 ] || fail "found ${#libs[@]} typical Liberty files in $lib_dir, expected 15 (make platform)"
TMPDIR=/tmp yosys -q -l "$work/models.log" -p "read_liberty -ignore_miss_func ${libs[*]}; write_verilog -noattr $work/cells.v" \
    >/dev/null || fail "yosys could not read the Liberty files, see $work/models.log"
: > "$work/clock_gates.v"
for gate in $(grep -ho '^ *ICG[A-Za-z0-9_]*' "${netlists[@]}" | sort -u); do
    sed "s/ICGx1_ASAP7_75t_L/$gate/" "$bench_dir/icg_model.v" >> "$work/clock_gates.v"
done
echo "[scan-sim] $(grep -c '^module' "$work/cells.v") cell models, $(grep -c '^module' "$work/clock_gates.v") clock gate models"

# Compare the flop count with the chain list
declare -A flops_of
top_netlist=${netlists[0]}
for netlist in "${netlists[@]}"; do
    module=$(awk '$1 == "module" { sub(/\(.*/, "", $2); print $2; exit }' "$netlist")
    flops_of[$module]=$(grep -cE '^ *SDF[A-Za-z0-9_]+ ' "$netlist" || true)
done
scan_flops=${flops_of[$level]:-0}
for module in "${!flops_of[@]}"; do
    if [ "$module" != "$level" ]; then
        copies=$(grep -cE "^ *$module " "$top_netlist" || true)
        scan_flops=$((scan_flops + copies * flops_of[$module]))
    fi
done
awk -F '\t' '!/^#/ { if (NF != 8) { exit 1 } print $1, $5, $6 }' "$chain_list" > "$work/chains.txt" \
    || fail "unreadable line in $chain_list"
listed=$(awk '{ sum += $2 } END { print sum + 0 }' "$work/chains.txt")
echo "[scan-sim] $scan_flops scan flops in the netlists, $listed in $(wc -l < "$work/chains.txt") chains"
[ "$scan_flops" -eq "$listed" ] || fail "the chain list holds $listed flops and the netlists $scan_flops"

# Compile
echo "[scan-sim] compiling with $(iverilog -V 2>&1 | head -n 1)"
iverilog -g2012 -o "$work/scan_shift.vvp" -s "${level}_scan_tb" "$bench_dir/scan_shift_checker.sv" "$bench" \
    "$work/cells.v" "$work/clock_gates.v" "$bench_dir/fakeram_256x64_shift.v" "${netlists[@]}" \
    > "$work/compile.log" 2>&1 || { grep -v -i warning "$work/compile.log" | head -n 20; fail "compilation failed"; }

# Shift with scan_en and scan_mode held high
echo "[scan-sim] running, log in $work/scan_shift.log"
status=0
timeout 3600 vvp -n "$work/scan_shift.vvp" +chains="$work/chains.txt" > "$work/scan_shift.log" 2>&1 || status=$?
grep -E '^\[scan\]|^SCAN' "$work/scan_shift.log" || true
[ $status -ne 124 ] || fail "simulation timed out"
[ $status -eq 0 ] || fail "vvp exited with $status"
verdict=$(grep '^SCAN' "$work/scan_shift.log" | tail -n 1 || true)
if grep -q '^SCAN FAIL' "$work/scan_shift.log" || [[ $verdict != "SCAN PASS"* ]]; then
    echo "SCAN FAIL"
    exit 1
fi
echo "[scan-sim] $level passes"
