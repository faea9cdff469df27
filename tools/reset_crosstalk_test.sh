#!/usr/bin/env bash
# the count of named reset tree nets reads release 2.0's looks and a clean look, fails a named
# tree net and a worst net of another kind at a stage that must be clean, and fails a log without
# the look's closing line, an unread line of the estimate and a missing log
set -u
cd "$(dirname "$0")/.."
logs=tools/logs/reset_crosstalk
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

grep -v "^crosstalk look at" $logs/look_final_release_2_0.log > "$work/unfinished.log"
sed 's/may move by/could move by/' $logs/look_final_release_2_0.log > "$work/unread.log"
sed 's/reset_tree_u_ingest_reset_0_1_net/net54280/' $logs/look_final_release_2_0.log > "$work/other.log"

expect() {
    local want=$1
    shift
    python3 tools/reset_crosstalk.py "$@" > "$work/out.log" 2>&1
    local got=$?
    if [ $got -ne $want ]; then
        echo "exit $got, not $want: $*"
        cat "$work/out.log"
        status=1
    fi
}
expect 0 $logs/look_detail_place_release_2_0.log $logs/look_final_release_2_0.log
grep -q "^final .*reset tree nets named: 1 (reset_tree_u_ingest_reset_0_1_net)" "$work/out.log" \
    || { echo "named tree net not counted"; status=1; }
expect 1 --clean final $logs/look_final_release_2_0.log
expect 0 --clean detail_place $logs/look_final_release_2_0.log
expect 0 --clean final $logs/look_final_reach_700.log
expect 0 "$work/other.log"
expect 1 --clean final "$work/other.log"
expect 2 "$work/unfinished.log"
expect 2 "$work/unread.log"
expect 2 "$work/missing.log"
[ $status -eq 0 ] && echo "reset crosstalk count test PASS" || echo "reset crosstalk count test FAIL"
exit $status
