#!/usr/bin/env bash
# The scan shift check must pass the routed netlist, and fail copies of it with chain 3 broken,
# a copy that the simulator can't build and a missing netlist.
# usage: tests/scan_shift/run.sh [NETLIST] (default build/flow/final.v)
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
netlist=${1:-build/flow/final.v}
build=${SCAN_BUILD:-build/scan_shift}/self_test
mkdir -p "$build"
cells=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
libraries=(--library "$cells/sg13g2_stdcell.v")
for size in 256x64 256x48 64x64; do
    libraries+=(--library "$sram/RM_IHPSG13_1P_${size}_c2_bm_bist.v")
done
passed=0
failed=0

expect() {
    local name=$1 status=$2 pattern=$3 candidate=$4
    local log=$build/$name.log
    SCAN_BUILD=$build/$name scripts/check_scan_shift.sh "$candidate" > "$log" 2>&1
    local actual=$?
    cat "$log"
    if [ "$actual" -eq "$status" ] && grep -Eq -- "$pattern" "$log" \
        && grep -qx "SCAN SHIFT $([ "$status" -eq 0 ] && echo PASS || echo FAIL)" "$log"; then
        passed=$((passed + 1))
        echo "pass $name (exit $actual)"
    else
        failed=$((failed + 1))
        echo "FAIL $name: exit $actual, expected $status and '$pattern'"
    fi
    echo
}

# broken copies
for fault in scan_data scan_enable bypass; do
    rm -f "$build/broken_$fault.v"
    taskset -c 6,7 python3 tests/scan_shift/break_chain.py --netlist "$netlist" "${libraries[@]}" \
        --fault "$fault" --out "$build/broken_$fault.v" || echo "broken copy for $fault not made"
done

# a wire declared twice stops the simulator's build
sed '0,/^ *wire .*;$/s//&\n&/' "$netlist" > "$build/declared_twice.v"

expect good 0 "^SCAN SHIFT PASS$" "$netlist"
# The tied SCD net reaches either a gate, which ends the trace, or a buffered register output,
# which leaves the rest of chain 3 off every chain.
expect scan_data 1 "^(chain 3 not traced: stops at |off every chain: )" "$build/broken_scan_data.v"
expect scan_enable 1 "^chain 3: length [0-9]+, [0-9]+ bits compared, [1-9][0-9]* mismatches" "$build/broken_scan_enable.v"
expect bypass 1 "^off every chain: " "$build/broken_bypass.v"
expect declared_twice 1 "^simulation failed" "$build/declared_twice.v"
expect missing 1 "not found" "$build/absent.v"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
