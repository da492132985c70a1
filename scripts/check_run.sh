#!/usr/bin/env bash
# Timing check sessions by mode and corner
set -uo pipefail

name=$1
script=$2
work=$3
modes=${CHECK_MODES:?}
corners=${CHECK_CORNERS:?}
jobs=${CHECK_JOBS:-4}
limit=${CHECK_TIMEOUT:-1800}
sta=${STA:-sta}
scope=${CHECK_SCOPE:?}

if ! command -v "$sta" > /dev/null; then
    echo "$name: cannot run: $sta is not on PATH"
    echo "$name: FAIL"
    exit 1
fi
mkdir -p "$work"
rm -f "$work"/*.log "$work"/*.txt "$work"/*.status

# Run one session and judge its log
# A session passes only with its own PASS line, a zero exit and no SDC object that matches nothing.
session() {
    local mode=$1 corner=$2
    local log=$work/${mode}_$corner.log
    local start=$SECONDS
    CHECK_MODE=$mode CHECK_CORNER=$corner CHECK_WORK=$work CHECK_RESULT=$work/${mode}_$corner.txt \
        timeout "$limit" "$sta" -no_init -exit "$script" > "$log" 2>&1
    local status=$?
    local verdict=FAIL
    local reason=""
    if [ "$status" -eq 124 ]; then
        reason="timed out after $limit s"
    elif grep -q "\.sdc line [0-9]*, .* not found" "$log"; then
        reason="the SDC names objects that the netlist lacks: $(grep -m 3 -o "[a-z]* '[^']*' not found" "$log" | paste -sd ',' | sed 's/,/, /g')"
    elif grep -q "^Warning [0-9]*: .*\.\(spef\|v\) line [0-9]*," "$log"; then
        reason="$(grep -c "^Warning [0-9]*: .*\.\(spef\|v\) line [0-9]*," "$log") netlist or SPEF lines not applied, first: $(grep -m 1 "^Warning [0-9]*: .*\.\(spef\|v\) line [0-9]*," "$log")"
    elif ! grep -q "^$name: $scope $mode $corner \(PASS\|FAIL\)$" "$log"; then
        reason="no verdict (exit $status), last line: $(tail -n 1 "$log")"
    elif grep -q "^$name: $scope $mode $corner PASS$" "$log" && [ "$status" -eq 0 ]; then
        verdict=PASS
    fi
    echo "$verdict $((SECONDS - start)) $reason" > "$work/${mode}_$corner.status"
}

# Run the sessions a few at a time
for mode in $modes; do
    for corner in $corners; do
        while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
            wait -n
        done
        echo "$name: started $scope $mode $corner, log in $work/${mode}_$corner.log"
        session "$mode" "$corner" &
    done
done
wait

# Print each session's lines and count the verdicts
failed=0
passed=0
for mode in $modes; do
    for corner in $corners; do
        grep "^$name: \|^    " "$work/${mode}_$corner.log" 2>/dev/null | grep -v "^$name: $scope $mode $corner \(PASS\|FAIL\)$"
        if [ ! -f "$work/${mode}_$corner.status" ]; then
            echo "FAIL 0 the session left no status" > "$work/${mode}_$corner.status"
        fi
        read -r verdict seconds reason < "$work/${mode}_$corner.status"
        echo "$name: $scope $mode $corner $verdict ($seconds s)${reason:+, $reason}"
        if [ "$verdict" = PASS ]; then
            passed=$((passed + 1))
        else
            failed=$((failed + 1))
        fi
    done
done
echo "$name: $scope, $passed of $((passed + failed)) sessions passed"
echo "$name: $([ "$failed" -eq 0 ] && echo PASS || echo FAIL)"
test "$failed" -eq 0
