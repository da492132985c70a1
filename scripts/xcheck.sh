#!/usr/bin/env bash
# Four-state reset check of sll_top in Icarus
set -u -o pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "xcheck: $*"
  echo "XCHECK FAIL"
  exit 1
}

# Check the tools and inputs
for tool in iverilog vvp awk sed grep; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
[ -d "$stdcell" ] || fail "no ASAP7 cell models in $stdcell"
bench=tb/sll_xcheck_tb.sv
sram=tb/models/fakeram_256x64.v
for file in "$bench" "$sram"; do
  [ -f "$file" ] || fail "$file is missing"
done

# Packages first, then every other RTL file
shopt -s nullglob
packages=(rtl/*/*_pkg.sv)
sources=()
for file in rtl/*/*.sv; do
  case "$file" in
    *_pkg.sv) ;;
    *) sources+=("$file") ;;
  esac
done
[ ${#sources[@]} -gt 0 ] || fail "no RTL under rtl/"
echo "xcheck: ${#packages[@]} packages and ${#sources[@]} RTL files"

out=${XCHECK_BUILD:-build/xcheck}
mkdir -p "$out"
rm -f "$out"/*.v "$out"/*.vvp "$out"/*.log

# Copy the kit cells that the RTL instantiates, with the L-threshold names
cells=$(grep -ohE '\b[A-Za-z0-9]+_ASAP7_75t_L\b' "${packages[@]}" "${sources[@]}" | sort -u)
models=$out/asap7_cells.v
echo '`timescale 1ns/1ps' > "$models"
awk '/^primitive /{keep = !seen[$2]++} keep{print} /^endprimitive/{keep = 0}' "$stdcell"/*.v >> "$models"
for cell in $cells; do
  kit=${cell%_L}_R
  echo "xcheck: model of $cell from $kit"
  awk -v name="$kit" '$1 == "module" && $2 == name {keep = 1} keep{print} /^endmodule/{keep = 0}' \
    "$stdcell"/*.v | sed "s/\b$kit\b/$cell/" > "$out/cell.v"
  [ -s "$out/cell.v" ] || fail "no kit model for $cell"
  cat "$out/cell.v" >> "$models"
done
rm -f "$out/cell.v"

# Build with Icarus
echo "xcheck: iverilog -g2012"
iverilog -g2012 -o "$out/xcheck.vvp" -s sll_xcheck_tb "$bench" "$sram" "$models" \
  "${packages[@]}" "${sources[@]}" > "$out/iverilog.log" 2>&1
status=$?
grep -v "sorry: ifnone with an edge-sensitive path" "$out/iverilog.log"
[ $status -eq 0 ] || fail "iverilog failed, see $out/iverilog.log"

# Run, and judge by the last line
echo "xcheck: vvp"
vvp -n "$out/xcheck.vvp" > "$out/xcheck.log" 2>&1
status=$?
cat "$out/xcheck.log"
[ $status -eq 0 ] || fail "vvp exited with $status"
[ "$(grep -E '^XCHECK (PASS|FAIL)' "$out/xcheck.log" | tail -n 1)" = "XCHECK PASS" ] || fail "unknown outputs or an incomplete run"
echo "XCHECK PASS"
