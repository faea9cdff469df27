#!/usr/bin/env bash
# usage: tests/unit/run_rest_units.sh [BUILD_DIR]
# Runs the front-end, pulse list, bracket decoder, record sweep, APB and top-level smoke
# testbenches in Verilator and in the four-state simulator. UNITS, SEEDS and TOLERANCES
# narrow the set.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-${BUILD_DIR:-/var/cache/grs/unit/rest}}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
units=${UNITS:-"front_end pulse_list bracket_decoder bracket_decoder_sweep apb_registers garble_resolver_smoke"}
seeds=${SEEDS:-"1 2 3"}
tolerances=${TOLERANCES:-"0 1 2 3"}
mkdir -p "$build"

files() {
  case $1 in
    front_end)
      echo "$root/tb/models/sg13g2_slgcp_1.v $root/rtl/clock_gate.sv $root/rtl/sample_ingest.sv"
      echo "$root/rtl/envelope_detector.sv $root/rtl/signature_builder.sv" ;;
    pulse_list)
      echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
      echo "$root/tb/models/sg13g2_slgcp_1.v $root/rtl/clock_gate.sv $root/rtl/sram_256x64.sv $root/rtl/pulse_list.sv" ;;
    bracket_decoder|bracket_decoder_sweep)
      echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
      echo "$root/rtl/sram_256x48.sv $root/rtl/attribute_store.sv $root/rtl/bracket_decoder.sv" ;;
    apb_registers)
      echo "$root/tb/models/sg13g2_mux2_1.v $root/rtl/synchronizer.sv $root/rtl/reset_synchronizer.sv $root/rtl/core_counters.sv"
      echo "$root/rtl/apb_registers.sv" ;;
    garble_resolver_smoke)
      echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
      echo "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
      echo "$root/tb/models/sg13g2_slgcp_1.v $root/tb/models/sg13g2_mux2_1.v"
      python3 -c "import json; print(' '.join('$root/' + f for f in json.load(open('$root/design.json'))['files']))" ;;
  esac
  echo "$root/tests/unit/${1%_smoke}_tb.sv" | sed 's/garble_resolver_tb/garble_resolver_smoke_tb/'
}

# runs: name, then the parameter and plusargs of each run
runs() {
  case $1 in
    bracket_decoder)
      for width in 24 12; do
        for tolerance in $tolerances; do
          for seed in $seeds; do
            echo "ts${width}_tol${tolerance}_seed${seed} $width +tol=$tolerance $seed"
          done
        done
      done ;;
    bracket_decoder_sweep)
      echo "directed - - 1" ;;
    *)
      for seed in $seeds; do
        echo "seed${seed} - - $seed"
      done ;;
  esac
}

passed=0
failed=0
for unit in $units; do
  top=${unit}_tb
  files "$unit" | tr ' ' '\n' > "$build/$unit.f"
  widths=$(runs "$unit" | awk '{print $2}' | sort -u)
  for width in $widths; do
    parameter=""
    [ "$width" != "-" ] && parameter="-GTS_WIDTH=$width"
    verilator --binary --timing --assert -j 1 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL $parameter \
      --top-module "$top" -f "$build/$unit.f" --Mdir "$build/verilator_${unit}_$width" -o tb \
      > "$build/verilator_${unit}_$width.log" 2>&1 || true
  done
  while read -r name width plusarg seed; do
    parameter=""
    [ "$width" != "-" ] && parameter="-G TS_WIDTH=$width"
    [ "$plusarg" = "-" ] && plusarg=""
    for simulator in verilator four_state; do
      log="$build/${unit}_$name.$simulator.log"
      if [ $simulator = verilator ]; then
        "$build/verilator_${unit}_$width/tb" +verilator+seed+"$seed" $plusarg > "$log" 2>&1 || true
      else
        "$root/tools/four_state_sim.sh" "$build/$unit.f" "$top" "$seed" -DFUNCTIONAL $parameter \
          $plusarg > "$log" 2>&1 || true
      fi
      if grep -qx "TEST PASS" "$log" && ! grep -q "TEST FAIL\|ERROR\|%Error" "$log"; then
        passed=$((passed + 1))
        echo "pass $unit $name $simulator"
      else
        failed=$((failed + 1))
        echo "FAIL $unit $name $simulator (log $log)"
      fi
    done
  done < <(runs "$unit")
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
