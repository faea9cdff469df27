#!/usr/bin/env bash
# usage: tests/id_mutants/run.sh SOURCE_TREE [OUT_DIR]
# Applies each mutant of tests/id_mutants/mutants.tsv to rtl/apb_registers.sv in a scratch copy
# of SOURCE_TREE (a tree with the release 1.2 change applied) and runs the register file's unit
# bench and one test of the top-level bench there. Fails unless the unmutated copy passes both and
# every mutant is applied and caught by both.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
if [ $# -lt 1 ] || [ ! -f "$1/rtl/apb_registers.sv" ]; then
  echo "usage: tests/id_mutants/run.sh SOURCE_TREE [OUT_DIR]"
  echo "id mutants: FAIL (no rtl/apb_registers.sv in the source tree)"
  exit 1
fi
source_tree=$(cd "$1" && pwd)
out=${2:-build/id_mutants}
mkdir -p "$out"
out=$(cd "$out" && pwd)
mutants=${MUTANTS:-$root/tests/id_mutants/mutants.tsv}
bench_test=${BENCH_TEST:-corner_values}

# scratch copy of the tree, with one mutant applied to the register file
run_one() {
  local name=$1 find=$2 replace=$3
  local copy=$out/$name
  rm -rf "$copy"
  mkdir -p "$copy"
  (cd "$source_tree" && tar -c --exclude=./build . | tar -x -C "$copy")
  if [ -n "$find" ]; then
    FIND=$find REPLACE=$replace python3 - "$copy/rtl/apb_registers.sv" <<'PYTHON' || return 2
import os
import sys

path = sys.argv[1]
text = open(path).read()
count = text.count(os.environ["FIND"])
if count != 1:
    sys.exit(f"text found {count} times, not once")
open(path, "w").write(text.replace(os.environ["FIND"], os.environ["REPLACE"]))
PYTHON
  fi
  local unit=pass bench=pass
  (cd "$copy" && UNITS=apb_registers tests/unit/run_rest_units.sh "$copy/units" > "$copy/units.log" 2>&1) || unit=fail
  (cd "$copy" && BENCH_BUILD="$copy/tb" tb/run_bench.sh --two-state-only "$bench_test" > "$copy/bench.log" 2>&1) || bench=fail
  echo "$unit $bench"
}

failed=0
result=$(run_one unmutated "" "")
printf '%-24s %s\n' unmutated "unit=${result% *} bench=${result#* }"
[ "$result" = "pass pass" ] || failed=1

caught=0
total=0
while IFS=$'\t' read -r name find replace; do
  [ "$name" = name ] && continue
  [ -z "$name" ] && continue
  total=$((total + 1))
  result=$(run_one "$name" "$find" "$replace")
  status=$?
  if [ $status -ne 0 ] || [ -z "$result" ]; then
    printf '%-24s not applied\n' "$name"
    failed=1
    continue
  fi
  unit=${result% *}
  bench=${result#* }
  if [ "$unit" = fail ] && [ "$bench" = fail ]; then
    caught=$((caught + 1))
    printf '%-24s caught   unit=%s bench=%s\n' "$name" "$unit" "$bench"
  else
    failed=1
    printf '%-24s SURVIVED unit=%s bench=%s\n' "$name" "$unit" "$bench"
  fi
done < "$mutants"

echo "$caught of $total mutants caught by both benches"
if [ "$failed" -ne 0 ] || [ "$total" -eq 0 ]; then
  echo "id mutants: FAIL"
  exit 1
fi
echo "id mutants: PASS"
