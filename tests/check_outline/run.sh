#!/usr/bin/env bash
# The outline check must pass the real DEF, fail a copy whose die is 20 um wider on the east
# side, fail a utilization outside its band unless a pending row lists it, and refuse a clock lead
# report cut after its first line.
# usage: tests/check_outline/run.sh [DEF [CLOCK_LEAD_REPORT]]
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
def=${1:-build/flow/placed.def}
report=${2:-build/flow/reports/clock_lead_final.rpt}
build=${CHECK_OUTLINE_BUILD:-build/check_outline}
settings=${CHECK_OUTLINE_SETTINGS:-flow/settings.tcl}
listing=()
if [ -n "${CHECK_OUTLINE_PENDING:-}" ] && [ -n "${CHECK_OUTLINE_KEY:-}" ]; then
    listing=(--pending "$CHECK_OUTLINE_PENDING" --key "$CHECK_OUTLINE_KEY")
fi
mkdir -p "$build" || { echo "cannot make $build"; exit 1; }
for file in "$def" "$report"; do
    [ -f "$file" ] || { echo "missing file: $file"; exit 1; }
done
failed=0

# real DEF
python3 scripts/check_outline.py "$def" --settings "$settings" --report "$report" "${listing[@]}" > "$build/real.log" 2>&1
status=$?
tail -1 "$build/real.log"
if [ "$status" -eq 0 ] && grep -qx "OUTLINE PASS" "$build/real.log"; then
    echo "pass: $def passes"
else
    echo "FAIL: $def gave exit $status (see $build/real.log)"
    failed=1
fi

# wider die
wide=$build/wide_die.def
awk '
/^UNITS DISTANCE MICRONS/ { units = $4 }
/^DIEAREA/ && !done { $7 = $7 + 20 * units; done = 1 }
{ print }
' "$def" > "$wide"
grep -m1 '^DIEAREA' "$wide"
python3 scripts/check_outline.py "$wide" --settings "$settings" > "$build/wide_die.log" 2>&1
status=$?
grep 'east margin' "$build/wide_die.log"
if [ "$status" -eq 1 ] && grep -q '^east margin .* FAIL' "$build/wide_die.log"; then
    echo "pass: the wider die fails on its east margin"
else
    echo "FAIL: the wider die gave exit $status (see $build/wide_die.log)"
    failed=1
fi

# utilization target that the DEF misses
low=$build/low_target.tcl
sed 's/^set utilization .*/set utilization 0.50/' "$settings" > "$low"
python3 scripts/check_outline.py "$def" --settings "$low" > "$build/low_target.log" 2>&1
status=$?
if [ "$status" -eq 1 ] && grep -q '^utilization .* FAIL' "$build/low_target.log"; then
    echo "pass: a utilization outside the band fails"
else
    echo "FAIL: the low target gave exit $status (see $build/low_target.log)"
    failed=1
fi
printf 'test_outline_utilization  row of the outline test\n' > "$build/pending"
python3 scripts/check_outline.py "$def" --settings "$low" --pending "$build/pending" --key test_outline_utilization \
    > "$build/low_listed.log" 2>&1
if grep -q '^utilization .* LISTED .*as test_outline_utilization' "$build/low_listed.log" \
        && ! grep -q '^utilization .* FAIL' "$build/low_listed.log"; then
    echo "pass: a listed utilization miss is reported as listed"
else
    echo "FAIL: the listed miss was not reported as listed (see $build/low_listed.log)"
    failed=1
fi
python3 scripts/check_outline.py "$def" --settings "$low" --pending "$build/pending" --key other_key \
    > "$build/low_other.log" 2>&1
if grep -q '^utilization .* FAIL' "$build/low_other.log"; then
    echo "pass: a row of another key lists nothing"
else
    echo "FAIL: another key's row listed the miss (see $build/low_other.log)"
    failed=1
fi

# cut report
cut=$build/cut_clock_lead.rpt
head -1 "$report" > "$cut"
python3 scripts/check_outline.py "$def" --settings "$settings" --report "$cut" > "$build/cut_report.log" 2>&1
status=$?
tail -1 "$build/cut_report.log"
if [ "$status" -eq 2 ]; then
    echo "pass: the cut clock report is refused"
else
    echo "FAIL: the cut clock report gave exit $status (see $build/cut_report.log)"
    failed=1
fi

exit $failed
