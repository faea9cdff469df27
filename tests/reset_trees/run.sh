#!/usr/bin/env bash
# the reset tree check passes a good report and fails a deep tree, a pin beyond one buffer's reach,
# an unread line, an old header and an empty report
set -u
cd "$(dirname "$0")/../.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

printf 'repeater pins buffers depth reach_um insertion_ns recovery_ns removal_ns\nu_good_reset 109 20 4 500 0.704 4.378 0.462\nu_small_reset 10 1 1 40 0.30 4.85 0.36\nmost buffers in series 4\n' > "$work/good.rpt"
printf 'repeater pins buffers depth reach_um insertion_ns recovery_ns removal_ns\nu_deep_reset 109 30 6 500 1.309 3.690 0.313\nmost buffers in series 6\n' > "$work/deep.rpt"
printf 'repeater pins buffers depth reach_um insertion_ns recovery_ns removal_ns\nu_far_reset 109 20 4 2600 1.9 3.0 0.4\nmost buffers in series 4\n' > "$work/far.rpt"
printf 'repeater pins buffers depth reach_um insertion_ns recovery_ns removal_ns\nu_good_reset 109 20 4 500 0.704 4.378\n' > "$work/short.rpt"
printf 'repeater pins buffers depth\nu_good_reset 109 20 4\n' > "$work/old.rpt"
printf 'repeater pins buffers depth reach_um insertion_ns recovery_ns removal_ns\n' > "$work/empty.rpt"

python3 scripts/check_reset_trees.py "$work/good.rpt" > "$work/good.log" || { echo "good report failed"; status=1; }
for bad in deep far short old empty; do
    if python3 scripts/check_reset_trees.py "$work/$bad.rpt" > "$work/$bad.log" 2>&1; then
        echo "$bad report passed"
        status=1
    fi
done
[ $status -eq 0 ] && echo "reset tree check test PASS" || echo "reset tree check test FAIL"
exit $status
