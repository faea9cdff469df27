#!/usr/bin/env bash
# The spare cell check must pass the placed DEF and fail copies in which two spare inputs share a
# tie net, an input is left open, no cell is named as a spare, or a net's connection is garbled.
# usage: tests/spares/run.sh [DEF]
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
def=${1:-build/lane4/flow/placed.def}
build=${CHECK_SPARES_BUILD:-build/check_spares}
mkdir -p "$build" || { echo "cannot make $build"; exit 1; }
[ -f "$def" ] || { echo "missing file: $def"; exit 1; }
failed=0

# placed DEF
python3 scripts/check_spares.py "$def" > "$build/placed.log" 2>&1
status=$?
tail -1 "$build/placed.log"
if [ "$status" -eq 0 ] && grep -qx "SPARES PASS" "$build/placed.log"; then
    echo "pass: $def passes"
else
    echo "FAIL: $def gave exit $status (see $build/placed.log)"
    failed=1
fi

# bad copies, each with the exit status and last line that it must give
while read -r fault expected_status expected_line; do
    copy=$build/$fault.def
    if ! python3 tests/spares/bad_def.py "$fault" "$def" "$copy"; then
        echo "FAIL: no $fault copy could be made"
        failed=1
        continue
    fi
    python3 scripts/check_spares.py "$copy" > "$build/$fault.log" 2>&1
    status=$?
    tail -1 "$build/$fault.log"
    if [ "$status" -eq "$expected_status" ] && tail -1 "$build/$fault.log" | grep -q "$expected_line"; then
        echo "pass: the $fault copy fails"
    else
        echo "FAIL: the $fault copy gave exit $status (see $build/$fault.log)"
        failed=1
    fi
    rm -f "$copy"
done <<'EOF'
share 1 ^SPARES FAIL: 2 spare cells
open 1 ^SPARES FAIL: 1 spare cells
unnamed 2 ^SPARES ERROR: no spare cells
garbled 2 ^SPARES ERROR: line .* is not closed
EOF

exit $failed
