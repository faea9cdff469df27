#!/usr/bin/env bash
# usage: tests/eco_mutants/run.sh RTL_DIR [OUT_DIR]
# Applies each mutant of tests/eco_mutants/mutants.tsv (or $MUTANTS) to a scratch copy of the
# RTL in RTL_DIR and runs the tests named for it. Fails unless the unmutated copy passes every
# test and every mutant is applied and caught.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

if [ $# -lt 1 ] || [ ! -d "$1" ]; then
  echo "usage: tests/eco_mutants/run.sh RTL_DIR [OUT_DIR]"
  echo "eco mutants: FAIL (no RTL directory)"
  exit 1
fi
source_dir=$(cd "$1" && pwd)
[ -f "$source_dir/rtl/bracket_decoder.sv" ] && source_dir=$source_dir/rtl
if [ ! -f "$source_dir/bracket_decoder.sv" ]; then
  echo "eco mutants: FAIL (no bracket_decoder.sv in $source_dir)"
  exit 1
fi
out=${2:-build/eco_mutants}
mkdir -p "$out"
out=$(cd "$out" && pwd)
mutants=${MUTANTS:-tests/eco_mutants/mutants.tsv}
jobs=${BENCH_JOBS:-4}
if [ ! -f "$mutants" ]; then
  echo "eco mutants: FAIL (no mutant list $mutants)"
  exit 1
fi

# design files from RTL_DIR, the others from the repository
mapfile -t design_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
taken=0
for file in "${design_files[@]}"; do
  [ -f "$source_dir/$(basename "$file")" ] && taken=$((taken + 1))
done
echo "RTL from $source_dir: $taken of ${#design_files[@]} design files, the rest from $root/rtl"

sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sram_files=(
  "$sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram_dir/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$sram_dir/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  "$sram_dir/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
)

# scratch copy of the RTL, with one mutant applied
make_copy() {
  local name=$1 find=$2 replace=$3
  local copy=$out/$name/rtl
  rm -rf "$out/$name"
  mkdir -p "$copy"
  for file in "${design_files[@]}"; do
    if [ -f "$source_dir/$(basename "$file")" ]; then
      cp "$source_dir/$(basename "$file")" "$copy/"
    else
      cp "$file" "$copy/"
    fi
  done
  [ -z "$find" ] && return 0
  FIND=$find REPLACE=$replace python3 - "$copy/bracket_decoder.sv" <<'EOF'
import os
import sys

path = sys.argv[1]
find = os.environ["FIND"].replace("\\n", "\n")
replace = os.environ["REPLACE"].replace("\\n", "\n")
text = open(path).read()
count = text.count(find)
if count != 1:
    sys.exit(f"text found {count} times, not once")
mutated = text.replace(find, replace)
if mutated == text:
    sys.exit("replacement changes nothing")
open(path, "w").write(mutated)
EOF
}

# verilator builds of the top-level testbench and of the decoder unit testbench; the C++ is
# compiled without optimization, which takes a fifth of the usual build time
build() {
  local name=$1
  local copy=$out/$name/rtl
  {
    echo "+define+FUNCTIONAL"
    printf '%s\n' "${sram_files[@]}"
    for file in "${design_files[@]}"; do echo "$copy/$(basename "$file")"; done
    echo tb/models/sg13g2_slgcp_1.v
    echo tb/models/sg13g2_mux2_1.v
    echo tb/tb_garble_resolver.sv
  } > "$out/$name/bench.f"
  verilator --binary --timing -j "$jobs" --top-module tb_garble_resolver -Mdir "$out/$name/bench" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    -f "$out/$name/bench.f" > "$out/$name/bench_build.log" 2>&1 || return 1
  printf '%s\n' "$sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram_dir/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
    "$copy/sram_256x48.sv" "$copy/attribute_store.sv" "$copy/bracket_decoder.sv" tests/unit/bracket_decoder_tb.sv \
    > "$out/$name/unit.f"
  verilator --binary --timing --assert -j "$jobs" -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -GTS_WIDTH=24 \
    --top-module bracket_decoder_tb -f "$out/$name/unit.f" -Mdir "$out/$name/unit" -o tb \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" > "$out/$name/unit_build.log" 2>&1 || return 1
}

# one test: prints pass or fail
run_test() {
  local name=$1 test=$2
  local log=$out/$name/$test.log
  if [ "$test" = unit ]; then
    "$out/$name/unit/tb" +verilator+seed+1 +tol=1 > "$log" 2>&1
    if grep -qx "TEST PASS" "$log" && ! grep -q "TEST FAIL\|%Error" "$log"; then echo pass; else echo fail; fi
  else
    "$out/$name/bench/Vtb_garble_resolver" +test="$test" +period_ns=6.25 > "$log" 2>&1
    if [ "$(grep -v '^- ' "$log" | tail -1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
      echo pass
    else
      echo fail
    fi
  fi
}

names=()
tests=()
finds=()
replaces=()
while IFS=$'\t' read -r name test_list find replace; do
  [ -z "$name" ] || [ "${name:0:1}" = "#" ] && continue
  names+=("$name")
  tests+=("$test_list")
  finds+=("$find")
  replaces+=("${replace:-}")
done < "$mutants"

all_tests=$(printf '%s\n' "${tests[@]}" | tr ' ' '\n' | sort -u | tr '\n' ' ')
start=$(date +%s)
failed=0

# unmutated copy
if ! make_copy unmutated "" "" || ! build unmutated; then
  echo "unmutated                  build failed ($out/unmutated)"
  failed=1
else
  verdicts=""
  for test in $all_tests; do
    verdict=$(run_test unmutated "$test")
    verdicts="$verdicts $test=$verdict"
    [ "$verdict" = pass ] || failed=1
  done
  printf '%-26s %s\n' unmutated "$verdicts"
fi
if [ "$failed" = 1 ]; then
  echo "the unmutated design does not pass, so no mutant is run"
  echo "eco mutants: FAIL"
  exit 1
fi

caught=0
survived=0
broken=0
for index in "${!names[@]}"; do
  name=${names[$index]}
  mutant_start=$(date +%s)
  if ! reason=$(make_copy "$name" "${finds[$index]}" "${replaces[$index]}" 2>&1); then
    broken=$((broken + 1))
    printf '%-26s NOT APPLIED (%s)\n' "$name" "$(echo "$reason" | tail -1)"
    continue
  fi
  if ! build "$name"; then
    # a mutant that does not build is not counted as caught
    broken=$((broken + 1))
    printf '%-26s BUILD FAILED (%s)\n' "$name" "$out/$name"
    continue
  fi
  verdicts=""
  hit=0
  for test in ${tests[$index]}; do
    verdict=$(run_test "$name" "$test")
    [ "$verdict" = fail ] && hit=1 && verdict=caught
    [ "$verdict" = pass ] && verdict=missed
    verdicts="$verdicts $test=$verdict"
  done
  if [ "$hit" = 1 ]; then
    caught=$((caught + 1))
    printf '%-26s caught   %3d s %s\n' "$name" "$(($(date +%s) - mutant_start))" "$verdicts"
  else
    survived=$((survived + 1))
    printf '%-26s SURVIVED %3d s %s\n' "$name" "$(($(date +%s) - mutant_start))" "$verdicts"
  fi
done

echo "${#names[@]} mutants in $(($(date +%s) - start)) s: $caught caught, $survived survived, $broken not applied or not built"
if [ "${#names[@]}" -gt 0 ] && [ "$caught" -eq "${#names[@]}" ]; then
  echo "eco mutants: PASS"
  exit 0
fi
echo "eco mutants: FAIL"
exit 1
