#!/usr/bin/env bash
# CI checks
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
log_dir=build/ci
mkdir -p "$log_dir"

# Run one named step and count it
step() {
    local name=$1
    shift
    echo "ci: ---- $name"
    local start=$SECONDS
    if "$@" > "$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: FAIL $name ($((SECONDS - start)) s), last lines of $log_dir/$name.log:"
        tail -n 40 "$log_dir/$name.log"
    fi
}

# Require a SIGNOFF verdict line that is not FAIL or ERROR
signoff_step() {
    signoff "$@" 2>&1 | tee /dev/stderr | tail -n 1 | grep -q '^SIGNOFF \(PASS\|OPEN\|PARTIAL\)'
}

step reference_model python3 model/sll_ref.py --self-test
step vectors_current bash -c 'rm -rf build/ci/vectors && mkdir -p build/ci/vectors && python3 model/sll_ref.py --vectors build/ci/vectors && for f in tests/cases/sll_ref_*.hex; do cmp "$f" "build/ci/vectors/$(basename "$f")" || exit 1; done'
step top_function signoff_step run signoff/sll_top.toml --only lock,design,bench,coverage,mutants
step lane_design signoff_step run signoff/sll_lane.toml --only lock,design
step four_state make -s xcheck
step bist_rtl make -s bist-rtl
step bist_latency make -s bist-latency
step sram_clock make -s sram-clock
step sram_clock_bad make -s sram-clock-bad
step scan_quiet make -s scan-quiet
step defect_bench make -s defects DEFECT_RUNS="reopen_soon reopen_repeated timeout_reopen flush_open_frame flush_wait_enable rrdy_after_blocked credit_timer_restart abort_lost_sof ack_at_timeout"
step lane_flow make -s ci-flow THREADS="${THREADS:-8}"
step case_analysis make -s check-case
step case_analysis_inverted make -s check-case-inverted
step top_synth make -s synth-top
step case_analysis_top make -s check-case-top
step case_analysis_top_inverted make -s check-case-top-inverted
step lane_early signoff_step run signoff/sll_lane.toml --early build/sll_lane/3_1_gpl.odb
step top_early signoff_step run signoff/sll_top.toml --early build/sll_top/1_synth.v

echo "ci: failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
test "$failed" -eq 0
