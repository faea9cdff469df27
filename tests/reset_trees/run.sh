#!/usr/bin/env bash
# the reset tree check passes a good report and fails a deep tree, an unread line and an empty report
set -u
cd "$(dirname "$0")/../.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

printf 'repeater pins buffers depth\nu_good_reset 109 20 4\nu_small_reset 10 1 1\nmost buffers in series 4\n' > "$work/good.rpt"
printf 'repeater pins buffers depth\nu_deep_reset 109 30 6\nmost buffers in series 6\n' > "$work/deep.rpt"
printf 'repeater pins buffers depth\nu_good_reset 109 20\n' > "$work/short.rpt"
printf 'repeater pins buffers depth\n' > "$work/empty.rpt"

python3 scripts/check_reset_trees.py "$work/good.rpt" > "$work/good.log" || { echo "good report failed"; status=1; }
for bad in deep short empty; do
    if python3 scripts/check_reset_trees.py "$work/$bad.rpt" > "$work/$bad.log" 2>&1; then
        echo "$bad report passed"
        status=1
    fi
done
[ $status -eq 0 ] && echo "reset tree check test PASS" || echo "reset tree check test FAIL"
exit $status
