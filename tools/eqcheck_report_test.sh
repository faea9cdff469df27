#!/usr/bin/env bash
# the report check passes release 2.0's proof, and fails a run that ran out of time, a run that
# found no proof, open, broken and uncompared points, a difference, a missing report and an
# unreadable one
set -u
cd "$(dirname "$0")/.."
reports=tools/logs/eqcheck
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

edit() {
    python3 - "$reports/report_release_2_0.json" "$work/$1.json" "$2" <<'EOF'
import json, sys
report = json.load(open(sys.argv[1]))
exec(sys.argv[3])
json.dump(report, open(sys.argv[2], "w"))
EOF
}
edit open 'report["designs"][1]["compare_points"]["open"] = 12'
edit agreed 'report["designs"][0]["compare_points"]["agreed_open"] = 3'
edit broken 'report["designs"][1]["compare_points"]["broken"] = 1'
edit skipped 'report["designs"][1]["compare_points"]["skipped"]["combinational_loop"] = 2'
edit uncompared 'report["comparison"]["compare_points_compared"] = 3589'
edit difference 'report["comparison"]["differences_found"] = 1'
edit no_designs 'del report["designs"]'
head -c 1000 $reports/report_release_2_0.json > "$work/cut.json"

expect() {
    local want=$1
    python3 tools/eqcheck_report.py "$2" > "$work/out.log" 2>&1
    local got=$?
    if [ $got -ne $want ]; then
        echo "exit $got, not $want: $2"
        cat "$work/out.log"
        status=1
    fi
}
expect 0 $reports/report_release_2_0.json
grep -q "^equivalence PASS: 3590 compare points proved" "$work/out.log" || { echo "proved points not counted"; status=1; }
expect 1 $reports/report_release_2_0_wall_60.json
grep -q "24489 compare points are not decided" "$work/out.log" || { echo "undecided points not named"; status=1; }
expect 1 $reports/report_release_2_0_reset_polarity.json
for name in open agreed broken skipped uncompared difference no_designs cut missing; do
    expect 1 "$work/$name.json"
done
[ $status -eq 0 ] && echo "equivalence report test PASS" || echo "equivalence report test FAIL"
exit $status
