#!/usr/bin/env bash
# The listed-miss check on a failing and a passing command, with and without a pending row.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
printf 'other_key  some reason\n' > "$work/unlisted"
printf 'test_key  code read after the opening\n' > "$work/listed"
printf 'test_key\n' > "$work/bare"

failed=0
expect() {
  local want=$1 pending=$2
  shift 2
  python3 "$root/scripts/listed_miss.py" --pending "$work/$pending" --key test_key -- "$@" > "$work/out" 2>&1
  local status=$?
  if { [ "$want" = pass ] && [ $status -eq 0 ]; } || { [ "$want" = fail ] && [ $status -ne 0 ]; }; then
    echo "pass: $want with $pending and '$*'"
  else
    echo "FAIL: expected $want with $pending and '$*', status $status"
    cat "$work/out"
    failed=1
  fi
}

expect pass unlisted true
expect fail unlisted false
expect pass listed false
expect fail listed true
expect fail bare false
expect fail listed
exit $failed
