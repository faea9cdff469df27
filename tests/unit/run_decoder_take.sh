#!/usr/bin/env bash
# usage: tests/unit/run_decoder_take.sh [SOURCE_ROOT] [BUILD_DIR]
# Runs the bracket decoder take testbench against the decoder and attribute store of
# SOURCE_ROOT (default: this checkout). TOLERANCES, WIDTHS, SEEDS and SIMULATORS narrow the set.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
source_root=$(cd "${1:-$root}" && pwd)
build=${2:-${BUILD_DIR:-/var/cache/grs/unit/decoder_take}}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
tolerances=${TOLERANCES:-"3 2"}
widths=${WIDTHS:-"24 12"}
seeds=${SEEDS:-"1"}
simulators=${SIMULATORS:-"verilator four_state"}
top=bracket_decoder_take_tb
mkdir -p "$build"

for file in "$source_root/rtl/sram_256x48.sv" "$source_root/rtl/attribute_store.sv" \
            "$source_root/rtl/bracket_decoder.sv"; do
  [ -f "$file" ] || { echo "FAIL missing $file"; exit 1; }
done
printf '%s\n' "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
  "$source_root/rtl/sram_256x48.sv" "$source_root/rtl/attribute_store.sv" \
  "$source_root/rtl/bracket_decoder.sv" "$root/tests/unit/$top.sv" > "$build/$top.f"

passed=0
failed=0
for width in $widths; do
  if [[ " $simulators " == *" verilator "* ]]; then
    rm -rf "$build/verilator_$width"
    verilator --binary --timing --assert -j 1 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -GTS_WIDTH="$width" \
      --top-module "$top" -f "$build/$top.f" --Mdir "$build/verilator_$width" -o tb \
      > "$build/verilator_$width.log" 2>&1 || true
  fi
  for tolerance in $tolerances; do
    for seed in $seeds; do
      for simulator in $simulators; do
        name="ts${width}_tol${tolerance}_seed${seed}"
        log="$build/$name.$simulator.log"
        if [ "$simulator" = verilator ]; then
          if [ -x "$build/verilator_$width/tb" ]; then
            "$build/verilator_$width/tb" +verilator+seed+"$seed" +tol="$tolerance" > "$log" 2>&1 || true
          else
            cp "$build/verilator_$width.log" "$log"
          fi
        else
          "$root/tools/four_state_sim.sh" "$build/$top.f" "$top" "$seed" -DFUNCTIONAL -G TS_WIDTH="$width" \
            +tol="$tolerance" > "$log" 2>&1 || true
        fi
        grep -h "^take latency\|^replies\|^lost brackets" "$log" | sed "s/^/  $name $simulator: /" || true
        if grep -qx "TEST PASS" "$log" && ! grep -q "TEST FAIL\|ERROR\|%Error" "$log"; then
          passed=$((passed + 1))
          echo "pass decoder_take $name $simulator"
        else
          failed=$((failed + 1))
          echo "FAIL decoder_take $name $simulator (log $log)"
        fi
      done
    done
  done
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
