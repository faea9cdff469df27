#!/usr/bin/env bash
# Builds the top-level testbench in Verilator, runs every test and one test
# in the four-state simulator. Usage: tb/run_bench.sh [--two-state-only] [TEST...]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=${BENCH_BUILD:-build/tb}
mkdir -p "$build"
jobs=${BENCH_JOBS:-8}
period_ns=6.25
four_state_test=reset_both
run_four_state=1

tests=()
for argument in "$@"; do
  case "$argument" in
    --two-state-only) run_four_state=0 ;;
    *) tests+=("$argument") ;;
  esac
done
if [ ${#tests[@]} -eq 0 ]; then
  tests=(workload reset_core reset_apb reset_both backpressure ring_full aging overlap stream_errors
         config_change codes corner_values)
fi

# plusargs beyond +test for some runs
extra_plusargs() {
  case "$1" in
    reset_both) echo "+verilator+rand+reset+2 +verilator+seed+7" ;;
    *) echo "" ;;
  esac
}

# design files
if [ -f design.json ]; then
  mapfile -t design_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
else
  design_files=(rtl/*.sv)
fi

sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sram_files=(
  "$sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram_dir/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$sram_dir/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  "$sram_dir/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
)
bench_files=(tb/models/sg13g2_slgcp_1.v tb/models/sg13g2_mux2_1.v tb/tb_garble_resolver.sv)

file_list=$build/files.f
{
  echo "+define+FUNCTIONAL"
  printf '%s\n' "${sram_files[@]}" "${design_files[@]}" "${bench_files[@]}"
} > "$file_list"

# Verilator build
start=$(date +%s.%N)
if ! verilator --binary --timing -j "$jobs" --top-module tb_garble_resolver -Mdir "$build/verilator" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -f "$file_list" > "$build/verilator_build.log" 2>&1; then
  tail -30 "$build/verilator_build.log"
  echo "testbench build failed, see $build/verilator_build.log"
  echo "0 passed, ${#tests[@]} failed"
  exit 1
fi
printf 'build: %.1f s\n' "$(echo "$(date +%s.%N) - $start" | bc)"

# Verilator runs
passed=0
failed=0
total_start=$(date +%s.%N)
for test in "${tests[@]}"; do
  log=$build/$test.log
  start=$(date +%s.%N)
  # shellcheck disable=SC2046
  "$build/verilator/Vtb_garble_resolver" +test="$test" $(extra_plusargs "$test") +period_ns=$period_ns \
    > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -v '^- ' "$log" | tail -1)
  figure=$(grep '^FIGURE' "$log" | tr '\n' ' ')
  if [ "$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    passed=$((passed + 1))
    printf '%-15s pass %6.2f s %s\n' "$test" "$seconds" "$figure"
  else
    failed=$((failed + 1))
    printf '%-15s FAIL %6.2f s (%s)\n' "$test" "$seconds" "$log"
    grep ' FAIL ' "$log" | head -5 | sed 's/^/    /'
  fi
done
printf 'all Verilator runs: %.1f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"

# four-state run
if [ "$run_four_state" = 1 ]; then
  log=$build/four_state_$four_state_test.log
  start=$(date +%s.%N)
  if tools/four_state_sim.sh "$file_list" tb_garble_resolver 1 +test=$four_state_test +period_ns=$period_ns \
      > "$log" 2>&1 && [ "$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -1)" = "BENCH PASS" ]; then
    passed=$((passed + 1))
    printf '%-15s pass %6.2f s (four-state)\n' "$four_state_test" "$(echo "$(date +%s.%N) - $start" | bc)"
  else
    failed=$((failed + 1))
    printf '%-15s FAIL (four-state, %s)\n' "$four_state_test" "$log"
    grep -i 'fail\|error' "$log" | head -5 | sed 's/^/    /'
  fi
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
