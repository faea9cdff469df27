#!/usr/bin/env bash
# The port reach check must pass a small DEF whose ports have their cells beside the pins, and fail
# copies with an input load 680 um in, an output driven from 500 um in, an unplaced cell, a garbled
# connection and a file cut short.
set -u
cd "$(dirname "$0")/../.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failed=0

while read -r fault expected_status expected_line; do
    python3 tests/port_reach/make_def.py "$fault" "$work/$fault.def" || { echo "FAIL: no $fault DEF"; failed=1; continue; }
    python3 scripts/check_port_reach.py "$work/$fault.def" --settings flow/settings_4lane.tcl > "$work/$fault.log" 2>&1
    status=$?
    if [ "$status" -eq "$expected_status" ] && tail -1 "$work/$fault.log" | grep -q "$expected_line"; then
        echo "pass: $fault gave exit $status, $(tail -1 "$work/$fault.log")"
    else
        echo "FAIL: $fault gave exit $status"
        cat "$work/$fault.log"
        failed=1
    fi
done <<'CASES'
good 0 ^PORT REACH PASS: 3 ports within 100 um
far_input 1 ^PORT REACH FAIL: 1 of 3 ports
far_output 1 ^PORT REACH FAIL: 1 of 3 ports
unplaced 2 ^PORT REACH ERROR: .*logic is not placed
garbled 2 ^PORT REACH ERROR: .*not closed
cut 2 ^PORT REACH ERROR: .*ends inside a section
CASES

[ $failed -eq 0 ] && echo "port reach check test PASS" || echo "port reach check test FAIL"
exit $failed
