#!/usr/bin/env bash
# The stage balance check must refuse a wide spread and an incomplete report, and pass a balanced one.
set -u

here=$(cd "$(dirname "$0")" && pwd)
check="python3 $here/../../scripts/check_stage_balance.py"
output=$(mktemp)
trap 'rm -f "$output"' EXIT
passed=0
failed=0

expect() {
  local name=$1 status=$2 pattern=$3 report=$4
  shift 4
  $check "$report" "$@" > "$output" 2>&1
  local actual=$?
  cat "$output"
  if [ "$actual" -eq "$status" ] && grep -q -- "$pattern" "$output"; then
    passed=$((passed + 1))
    echo "pass $name (exit $actual)"
  else
    failed=$((failed + 1))
    echo "FAIL $name: exit $actual, expected $status and '$pattern'"
  fi
  echo
}

expect unbalanced 1 "exceeds 0.600 ns" "$here/unbalanced.rpt"
expect missing 1 "stage 9 missing" "$here/missing.rpt"
expect missing_endpoints 1 "unparsed line 'stage5 0 missing'" "$here/missing.rpt"
expect no_report 1 "cannot read" "$here/absent.rpt"
expect balanced 0 "stage balance PASS" "$here/balanced.rpt"
expect at_limit 0 "spread 0.600 ns (limit 0.600 ns)" "$here/at_limit.rpt"
expect over_limit 1 "spread 0.601 ns between stage 4" "$here/over_limit.rpt"
expect nine_stages 0 "stage balance PASS" "$here/nine.rpt" --stages 1,2,3,4,6,7,8,9,10
expect nine_of_ten 1 "stage 5 missing" "$here/nine.rpt"
expect stage_not_listed 1 "stage 5 is not a lane stage" "$here/balanced.rpt" --stages 1,2,3,4,6,7,8,9,10
expect bad_list 2 "neither a count nor a list" "$here/balanced.rpt" --stages 1,two

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
