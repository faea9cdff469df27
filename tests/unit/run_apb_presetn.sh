#!/usr/bin/env bash
# usage: tests/unit/run_apb_presetn.sh SOURCE_ROOT [BUILD_DIR]
# Runs the APB reset testbench against rtl/ of SOURCE_ROOT in Verilator and in the four-state
# simulator. SEEDS and ROUNDS set the runs.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
source_root=$(cd "${1:?source root}" && pwd)
build=${2:-${BUILD_DIR:-/var/cache/grs/unit/apb_presetn}}
seeds=${SEEDS:-"1 2 3"}
rounds=${ROUNDS:-3}
mkdir -p "$build"

cat > "$build/files.f" <<LIST
$source_root/rtl/synchronizer.sv
$source_root/rtl/apb_registers.sv
$root/tests/unit/apb_presetn_tb.sv
LIST

rm -rf "$build/verilator"
verilator --binary --timing --assert -j 1 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --top-module apb_presetn_tb -f "$build/files.f" --Mdir "$build/verilator" -o tb \
  > "$build/verilator.log" 2>&1 || echo "FAIL Verilator build (log $build/verilator.log)"

passed=0
failed=0
for seed in $seeds; do
  for simulator in verilator four_state; do
    log="$build/seed$seed.$simulator.log"
    if [ $simulator = verilator ]; then
      "$build/verilator/tb" +verilator+seed+"$seed" +rounds="$rounds" > "$log" 2>&1 || true
    else
      "$root/tools/four_state_sim.sh" "$build/files.f" apb_presetn_tb "$seed" -DFUNCTIONAL \
        +rounds="$rounds" > "$log" 2>&1 || true
    fi
    if grep -qx "TEST PASS" "$log" && ! grep -q "TEST FAIL\|MISS\|ERROR\|%Error" "$log"; then
      passed=$((passed + 1))
      echo "pass apb_presetn seed$seed $simulator"
    else
      failed=$((failed + 1))
      echo "FAIL apb_presetn seed$seed $simulator (log $log)"
    fi
  done
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
