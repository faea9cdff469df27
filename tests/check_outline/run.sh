#!/usr/bin/env bash
# The outline check must pass the real DEF, fail a copy whose die is 20 um wider on the east
# side, and refuse a clock lead report cut after its first line.
# usage: tests/check_outline/run.sh [DEF [CLOCK_LEAD_REPORT]]
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
def=${1:-build/flow/placed.def}
report=${2:-build/flow/reports/clock_lead_final.rpt}
build=${CHECK_OUTLINE_BUILD:-build/check_outline}
settings=${CHECK_OUTLINE_SETTINGS:-flow/settings.tcl}
mkdir -p "$build" || { echo "cannot make $build"; exit 1; }
for file in "$def" "$report"; do
    [ -f "$file" ] || { echo "missing file: $file"; exit 1; }
done
failed=0

# real DEF
python3 scripts/check_outline.py "$def" --settings "$settings" --report "$report" > "$build/real.log" 2>&1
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
