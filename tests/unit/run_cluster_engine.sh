#!/usr/bin/env bash
# usage: tests/unit/run_cluster_engine.sh [BUILD_DIR]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-${BUILD_DIR:-/var/cache/grs/unit/cluster_engine}}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cases=${CASES:-"random extremes claims boundary"}
seeds=${SEEDS:-"1 2"}
lane_counts=${LANE_COUNTS:-"2 4 5"}
count=${COUNT:-600}
mkdir -p "$build"

cat > "$build/files.f" <<LIST
$root/rtl/clock_gate.sv
$root/rtl/sram_64x64.sv
$root/rtl/log2_table.sv
$root/rtl/leading_one_normalizer.sv
$root/rtl/issue_unit.sv
$root/rtl/comparator_lane.sv
$root/rtl/assignment_unit.sv
$root/rtl/cluster_engine.sv
$root/tb/models/sg13g2_slgcp_1.v
$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v
$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$root/tests/unit/cluster_engine_tb.sv
LIST

passed=0
failed=0
for lanes in $lane_counts; do
  verilator --binary --timing --assert -j 1 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    -GLANE_COUNT=$lanes --top-module cluster_engine_tb -f "$build/files.f" \
    --Mdir "$build/verilator_$lanes" -o tb > "$build/verilator_$lanes.log" 2>&1
  for case in $cases; do
    for seed in $seeds; do
      name=${case}_seed${seed}_lanes${lanes}
      # The boundary case puts each fraction on the match boundary of one valid slot, so that Q
      # decides the match; its vectors come from the random case.
      if [ "$case" = boundary ]; then
        python3 "$root/tests/unit/golden_lanes.py" --boundary --seed "$seed" --lanes "$lanes" --count "$count" \
          --vectors "$build/$name.txt" --out "$build/$name.lanes" > "$build/$name.summary"
      else
        python3 "$root/model/tests/golden_cluster.py" --case "$case" --seed "$seed" --lanes "$lanes" \
          --count "$count" --out "$build/$name.txt" > "$build/$name.summary"
        python3 "$root/tests/unit/golden_lanes.py" --vectors "$build/$name.txt" --lanes "$lanes" \
          --out "$build/$name.lanes" >> "$build/$name.summary"
      fi
      for simulator in verilator four_state; do
        if [ $simulator = verilator ]; then
          "$build/verilator_$lanes/tb" +vectors="$build/$name.txt" +lanes="$build/$name.lanes" \
            > "$build/$name.$simulator.log" 2>&1 || true
        else
          "$root/tools/four_state_sim.sh" "$build/files.f" cluster_engine_tb "$seed" -DFUNCTIONAL -G LANE_COUNT=$lanes \
            +vectors="$build/$name.txt" +lanes="$build/$name.lanes" > "$build/$name.$simulator.log" 2>&1 || true
        fi
        if grep -qx "BENCH PASS" "$build/$name.$simulator.log" && ! grep -q "BENCH FAIL\|rror" "$build/$name.$simulator.log"; then
          passed=$((passed + 1))
          echo "pass $name $simulator: $(paste -sd ';' "$build/$name.summary" | sed 's/;/; /g')"
        else
          failed=$((failed + 1))
          echo "FAIL $name $simulator (log $build/$name.$simulator.log)"
        fi
      done
    done
  done
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
