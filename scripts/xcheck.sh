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
for tool in iverilog vvp python3 awk sed grep; do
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

# RTL files in the order of the design description
design=design.json
[ -f "$design" ] || fail "$design is missing"
mapfile -t sources < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
  "$design")
[ ${#sources[@]} -gt 0 ] || fail "no RTL files in $design"
for file in "${sources[@]}"; do
  [ -f "$file" ] || fail "$file is missing"
done
echo "xcheck: ${#sources[@]} RTL files from $design"

out=${XCHECK_BUILD:-build/xcheck}
mkdir -p "$out"
rm -f "$out"/*.v "$out"/*.vvp "$out"/*.log

# Copy the kit cells that the RTL instantiates, with the L-threshold names
cells=$(grep -ohE '\b[A-Za-z0-9]+_ASAP7_75t_L\b' "${sources[@]}" | sort -u)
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
iverilog -g2012 -o "$out/xcheck.vvp" -s sll_xcheck_tb "$bench" "$sram" "$models" "${sources[@]}" \
  > "$out/iverilog.log" 2>&1
status=$?
echo "xcheck: $(grep -c 'warning' "$out/iverilog.log") warnings from iverilog"
if [ $status -ne 0 ]; then
  grep -m 20 'error' "$out/iverilog.log"
  fail "iverilog failed, see $out/iverilog.log"
fi

# Run, and judge by the last line
echo "xcheck: vvp"
vvp -n "$out/xcheck.vvp" > "$out/xcheck.log" 2>&1
status=$?
cat "$out/xcheck.log"
[ $status -eq 0 ] || fail "vvp exited with $status"
verdict=$(grep -E '^XCHECK (PASS|FAIL)' "$out/xcheck.log" | tail -n 1)
[ "$verdict" = "XCHECK PASS" ] || fail "unknown outputs or an incomplete run"
echo "XCHECK PASS"
