#!/bin/sh
# The flow check must pass a clean result and fail a miss that no pending row of its level lists, or a missing log.
set -u
here=$(cd "$(dirname "$0")" && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

make_flow() {
    mkdir -p "$work/$1/logs" "$work/$1/reports"
    printf 'worst slack max %s\nworst slack min 0.020\n[INFO DRT-9905] check_wiring: 0 faults.\n[INFO ANT-0002] Found 0 net violations.\n' "$2" > "$work/$1/logs/final.log"
    : > "$work/$1/reports/final_drc.rpt"
    printf 'Total          3954044       1809819           45.77%%             3 /  7 / %s\n' "${3:-0}" > "$work/$1/logs/global_route.log"
}

expect() {
    if python3 "$here/../../scripts/check_flow.py" "$work/$2" --pending "$3" ${5:-} > "$work/out.txt"; then result=pass; else result=fail; fi
    if [ "$result" = "$1" ]; then
        passed=$((passed + 1)); echo "pass: $4"
    else
        failed=$((failed + 1)); echo "FAIL: $4"; cat "$work/out.txt"
    fi
}

: > "$work/empty_pending"
printf 'flow_setup_slack  -0.500 ns, listed\n' > "$work/listed_pending"
printf 'flow_route_overflow  3291 tracks, three-lane\n' > "$work/three_lane_pending"
printf 'garble_resolver_4lane_flow_route_overflow  3291 tracks, four-lane\n' > "$work/level_pending"
make_flow clean 0.010
make_flow late -0.500
make_flow crowded 0.010 3291
expect pass clean "$work/empty_pending" "a clean result passes"
expect fail late "$work/empty_pending" "negative setup slack without a pending row fails"
expect pass late "$work/listed_pending" "negative setup slack with its pending row is open"
expect fail crowded "$work/empty_pending" "global route overflow without a pending row fails"
expect fail missing "$work/empty_pending" "a missing log fails"
expect fail crowded "$work/three_lane_pending" "a level's overflow is not excused by the three-lane row" "--level garble_resolver_4lane"
expect pass crowded "$work/level_pending" "a level's overflow with its own row is open" "--level garble_resolver_4lane"
expect fail crowded "$work/level_pending" "the three-lane flow is not excused by a level's row"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
