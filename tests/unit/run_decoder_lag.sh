#!/usr/bin/env bash
# usage: tests/unit/run_decoder_lag.sh [SOURCE_ROOT] [BUILD_DIR]
# Runs the lagging-queue cases of the bracket decoder against the decoder and attribute store of
# SOURCE_ROOT (default: this checkout), with the lane count of its garble_resolver. CASES, SEEDS
# and SIMULATORS narrow the set, and TOLERANCES gives those of case d (cases a to c run at 0).
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
source_root=$(cd "${1:-$root}" && pwd)
build=${2:-${BUILD_DIR:-/var/cache/grs/unit/decoder_lag}}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cases=${CASES:-"a b c d"}
seeds=${SEEDS:-"1"}
tolerances=${TOLERANCES:-"0 3"}
simulators=${SIMULATORS:-"verilator four_state"}
top=bracket_decoder_lag_tb
mkdir -p "$build"

for file in "$source_root/rtl/sram_256x48.sv" "$source_root/rtl/attribute_store.sv" \
            "$source_root/rtl/bracket_decoder.sv" "$source_root/rtl/garble_resolver.sv"; do
  [ -f "$file" ] || { echo "FAIL missing $file"; exit 1; }
done
lanes=$(sed -n 's/^ *parameter int LANE_COUNT = \([0-9]*\).*/\1/p' "$source_root/rtl/garble_resolver.sv" | head -1)
[ -n "$lanes" ] || { echo "FAIL no LANE_COUNT in $source_root/rtl/garble_resolver.sv"; exit 1; }
echo "decoder_lag: $source_root, LANE_COUNT $lanes"
printf '%s\n' "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
  "$source_root/rtl/sram_256x48.sv" "$source_root/rtl/attribute_store.sv" \
  "$source_root/rtl/bracket_decoder.sv" "$root/tests/unit/$top.sv" > "$build/$top.f"

if [[ " $simulators " == *" verilator "* ]]; then
  rm -rf "$build/verilator"
  verilator --binary --timing --assert -j 1 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -GLANE_COUNT="$lanes" \
    --top-module "$top" -f "$build/$top.f" --Mdir "$build/verilator" -o tb > "$build/verilator.log" 2>&1 || true
fi

passed=0
failed=0
for case in $cases; do
  case_tolerances=0
  [ "$case" = d ] && case_tolerances=$tolerances
  for tolerance in $case_tolerances; do
    for seed in $seeds; do
      for simulator in $simulators; do
        name="case_${case}_seed${seed}"
        [ "$case" = d ] && name="case_${case}_tol${tolerance}_seed${seed}"
        log="$build/$name.$simulator.log"
        if [ "$simulator" = verilator ]; then
          if [ -x "$build/verilator/tb" ]; then
            "$build/verilator/tb" +verilator+seed+"$seed" +case="$case" +tol="$tolerance" > "$log" 2>&1 || true
          else
            cp "$build/verilator.log" "$log"
          fi
        else
          "$root/tools/four_state_sim.sh" "$build/$top.f" "$top" "$seed" -DFUNCTIONAL -G LANE_COUNT="$lanes" \
            +case="$case" +tol="$tolerance" > "$log" 2>&1 || true
        fi
        grep -h "^bracket \|^take latency\|^reply latency\|^replies\|^lost brackets\|^load\|^ERROR: reply" "$log" \
          | sed "s/^/  $simulator: /" || true
        if grep -qx "TEST PASS" "$log" && ! grep -q "TEST FAIL\|ERROR\|%Error" "$log"; then
          passed=$((passed + 1))
          echo "pass decoder_lag $name $simulator"
        else
          failed=$((failed + 1))
          echo "FAIL decoder_lag $name $simulator (log $log)"
        fi
      done
    done
  done
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
