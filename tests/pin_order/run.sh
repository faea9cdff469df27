#!/bin/sh
# The pin order must pass the routed event bus and fail a bit that moved, lost its partner or left the edge.
set -u
here=$(cd "$(dirname "$0")" && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

expect() {
    status=$1 pattern=$2 name=$3 def=$4
    python3 "$here/../../scripts/pin_order.py" "$def" -o "$work/pin_order.csv" > "$work/out.txt" 2>&1
    actual=$?
    cat "$work/out.txt"
    if [ "$actual" -eq "$status" ] && grep -q -- "$pattern" "$work/out.txt"; then
        passed=$((passed + 1)); echo "pass $name (exit $actual)"
    else
        failed=$((failed + 1)); echo "FAIL $name: exit $actual, expected $status and '$pattern'"
    fi
    echo
}

# event_out[1] one track higher than event_in[1]
sed 's/FIXED ( 2658840 1480500 )/FIXED ( 2658840 1480920 )/' "$here/event_bus.def" > "$work/moved.def"

# event_out[1] left out
sed -e '/- event_out\[1\]/,/;$/d' -e 's/^PINS 7 ;/PINS 6 ;/' "$here/event_bus.def" > "$work/lost.def"

# event_in[0] placed a micron inside the west edge
sed 's/FIXED ( 360 1479240 )/FIXED ( 1360 1479240 )/' "$here/event_bus.def" > "$work/inside.def"

# clk never placed
sed '/PLACED ( 1417440 1670400 ) N ;/s/.*/        ;/' "$here/event_bus.def" > "$work/unplaced.def"

expect 1 "bit 1: event_in at y 1480.500 um, event_out at y 1480.920 um" moved "$work/moved.def"
expect 1 "bit 1 has no event_out port" lost "$work/lost.def"
expect 1 "event_in\[0\]: shape touches 0 die edges" inside "$work/inside.def"
expect 1 "clk: port is not placed" unplaced "$work/unplaced.def"
expect 1 "cannot read" absent "$work/absent.def"
expect 0 "pin order PASS: 2 event bus bits" routed "$here/event_bus.def"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
