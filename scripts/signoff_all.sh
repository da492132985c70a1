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

# Accept PASS only
signoff_level() {
    signoff run "signoff/$1.toml" -j "$2" 2>&1 | tee "build/signoff_$1.log"
    tail -n 1 "build/signoff_$1.log" | grep -q '^SIGNOFF PASS'
}

# Judge the lane while the top is built on its views
# The lane's shift simulation and sign-off need only its own results, so they run beside the top's
# flow, with half the threads.
lane_checks() {
    make scan-sim-lane SCAN_STAGE=6_final > build/signoff_lane_scan.log 2>&1 || return 1
    signoff_level sll_lane "$(( (threads + 1) / 2 ))" > build/signoff_lane_run.log 2>&1
}

mkdir -p build

# Build the lane to GDS and its views
step lane_build make final-lane gds-lane views-lane THREADS="$threads"
lane_checks &
lane_pid=$!

# Build the top
step top_build make final-top gds-top views-top THREADS="$threads"
step top_scan_sim make scan-sim-top SCAN_STAGE=6_final

# Collect the lane's verdict before the top is judged
# A lane run empties build/signoff/sll_lane first, and the top's levels check and power read that
# report, so the top's run must not start while the lane's is still going. This matters when the
# levels are already built and the top stages take no time.
echo "signoff_all: ---- lane_signoff"
if wait "$lane_pid"; then
    echo "signoff_all: PASS lane_signoff"
else
    echo "signoff_all: FAIL lane_signoff, see build/signoff_lane_scan.log and build/signoff_sll_lane.log"
    failed+=(lane_signoff)
fi
tail -n 1 build/signoff_sll_lane.log 2>/dev/null

# Judge the top
step top_signoff signoff_level sll_top "$threads"

# Run the project's own checks, benches and the hand-off
step own_checks make check-own STAGE=6_final
step sram_timing make sram-timing
step power_breakdown make power-breakdown
step bist_rtl make bist-rtl
step bist_gates make bist-gates
step scan_quiet make scan-quiet-gates
step handoff make handoff

echo "signoff_all: failed steps: ${failed[*]:-none}"
test ${#failed[@]} -eq 0
