#!/usr/bin/env bash
# The kept-order check must pass release 2.0's own order, a scaled copy of it, and refuse two
# swapped pins, an event bit at two heights, a missing pin, a pin on another edge and a bad file.
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$here/../..
check="python3 $root/scripts/check_pin_order_kept.py"
reference=$root/doc/pin_order_4lane.csv
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

expect() {
  local name=$1 status=$2 pattern=$3 order=$4
  $check "$order" --reference "$reference" > "$work/output" 2>&1
  local actual=$?
  if [ "$actual" -eq "$status" ] && grep -q -- "$pattern" "$work/output"; then
    passed=$((passed + 1))
    echo "pass $name (exit $actual)"
  else
    failed=$((failed + 1))
    echo "FAIL $name: exit $actual, expected $status and '$pattern'"
    cat "$work/output"
  fi
}

# every offset scaled by 0.9, as on a smaller die
awk -F, 'BEGIN { OFS = "," } /^#/ || $1 == "port" { print; next } { $4 = sprintf("%.3f", $4 * 0.9); print }' \
  "$reference" > "$work/scaled.csv"

# two west pins swapped, an event bit moved on the east edge, a pin left out, a pin on another edge
awk -F, 'BEGIN { OFS = "," } $1 == "sample_first" { $4 = "816.910" } $1 == "sample_valid" { $4 = "816.050" } { print }' \
  "$reference" > "$work/swapped.csv"
awk -F, 'BEGIN { OFS = "," } $1 == "event_out[5]" { $4 = sprintf("%.3f", $4 + 0.42) } { print }' \
  "$reference" > "$work/event.csv"
grep -v '^apb_pwrite,' "$reference" > "$work/missing.csv"
awk -F, 'BEGIN { OFS = "," } $1 == "rst_n" { $3 = "south" } { print }' "$reference" > "$work/edge.csv"
printf 'port,direction,edge,offset_um,layer,width_um\nclk,input,north,ten,Metal2,0.200\n' > "$work/bad.csv"

expect same 0 "PIN ORDER PASS" "$reference"
expect scaled 0 "PIN ORDER PASS" "$work/scaled.csv"
expect swapped 1 "west edge out of order" "$work/swapped.csv"
expect event_height 1 "event bit 5 at" "$work/event.csv"
expect missing 1 "apb_pwrite missing" "$work/missing.csv"
expect other_edge 1 "rst_n on the south edge" "$work/edge.csv"
expect unreadable 1 "is not a number" "$work/bad.csv"
expect absent 1 "cannot read" "$work/absent.csv"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
