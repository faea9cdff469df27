#!/bin/sh
# The floorplan check must fail on a placed DEF whose sample_valid pin sits on the east edge.
set -u
placed=${1:-build/flow/placed.def}
bad=build/flow/bad_pin.def
[ -f "$placed" ] || { echo "no placed DEF at $placed"; exit 1; }

awk '
/^DIEAREA/ { width = $7 }
/^ *- sample_valid \+ NET/ { moving = 1 }
moving && /PLACED/ { sub(/\( [0-9-]+ /, "( " (width - 360) " "); moving = 0 }
{ print }
' "$placed" > "$bad"

if python3 scripts/check_floorplan.py "$bad" --settings flow/settings.tcl > build/flow/bad_pin.log; then
    echo "FAIL: the check passed a DEF with sample_valid on the east edge"
    exit 1
fi
grep "sample_valid" build/flow/bad_pin.log
echo "pass: the check refused the moved pin"
