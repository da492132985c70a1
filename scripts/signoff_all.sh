#!/usr/bin/env bash
# Full rebuild and sign-off of both levels
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
failed=()

# Run one named step and remember a failure
step() {
    local name=$1
    shift
    echo "signoff_all: ---- $name"
    if "$@"; then
        echo "signoff_all: PASS $name"
    else
        echo "signoff_all: FAIL $name"
        failed+=("$name")
    fi
}

# Accept PASS, or OPEN with every miss listed in signoff/pending
signoff_level() {
    signoff run "signoff/$1.toml" -j "$threads" 2>&1 | tee "build/signoff_$1.log"
    tail -n 1 "build/signoff_$1.log" | grep -q '^SIGNOFF \(PASS\|OPEN\)'
}

mkdir -p build

# Build the lane to GDS and its views, then judge it
step lane_build make final-lane gds-lane views-lane THREADS="$threads"
step lane_scan_sim make scan-sim-lane SCAN_STAGE=6_final
step lane_signoff signoff_level sll_lane

# Build the top on the lane's views, then judge it
step top_build make final-top gds-top THREADS="$threads"
step top_scan_sim make scan-sim-top SCAN_STAGE=6_final
step top_signoff signoff_level sll_top

# Run the project's own checks on the final databases
step own_checks make check-own STAGE=6_final

echo "signoff_all: failed steps: ${failed[*]:-none}"
test ${#failed[@]} -eq 0
