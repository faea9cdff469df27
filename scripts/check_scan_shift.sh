#!/usr/bin/env bash
# shift a pseudo-random stream through every scan chain of a netlist
# usage: scripts/check_scan_shift.sh NETLIST (outputs in $SCAN_BUILD, default build/scan_shift)
set -u

fail() {
    echo "$1"
    echo "SCAN SHIFT FAIL"
    exit 1
}

[ $# -eq 1 ] || fail "usage: scripts/check_scan_shift.sh NETLIST"
[ -f "$1" ] || fail "netlist $1 not found"
netlist=$(realpath "$1")
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${SCAN_BUILD:-build/scan_shift}
mkdir -p "$build" || fail "cannot make $build"
build=$(realpath "$build")
rm -f "$build/scan_shift_tb.sv" "$build/lengths.txt" "$build/trace.log" "$build/files.f" "$build/shift.log"

# models
cells=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
macros=("$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v")
models=("$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "${macros[@]}")
for model in "${models[@]}" tools/four_state_sim.sh; do
    [ -f "$model" ] || fail "$model not found"
done

# chains
libraries=()
for model in "$cells/sg13g2_stdcell.v" "${macros[@]}"; do
    libraries+=(--library "$model")
done
echo "netlist: $netlist"
taskset -c 6,7 python3 scripts/scan_shift_bench.py --netlist "$netlist" "${libraries[@]}" \
    --bench "$build/scan_shift_tb.sv" --lengths "$build/lengths.txt" > "$build/trace.log" 2>&1
status=$?
cat "$build/trace.log"
[ "$status" -eq 0 ] || fail "scan chain trace failed (exit $status)"

# shift
printf '%s\n' +define+FUNCTIONAL "${models[@]}" "$netlist" "$build/scan_shift_tb.sv" > "$build/files.f"
start=$(date +%s.%N)
taskset -c 6,7 tools/four_state_sim.sh "$build/files.f" scan_shift_tb 1 > "$build/shift.log" 2>&1
status=$?
printf 'simulation: %.1f s, exit %d, log %s\n' "$(echo "$(date +%s.%N) - $start" | bc)" "$status" "$build/shift.log"
grep '^mismatch:' "$build/shift.log" | head -20
[ "$status" -eq 0 ] || { tail -20 "$build/shift.log"; fail "simulation failed (exit $status)"; }

# every traced chain needs its line, two lengths of bits and no mismatch
awk '
    FNR == NR { length_of[$1] = $2; chains++; next }
    /^chain [0-9]+: length / {
        line = $0
        gsub(/[:,()]/, " ", line)
        split(line, word, " ")
        chain = word[2]
        print $0
        seen[chain] = 1
        if (!(chain in length_of) || word[4] != length_of[chain] || word[5] < 2 * word[4] || word[8] != 0)
            bad++
    }
    /^shift done/ { done = 1 }
    END {
        for (chain in length_of)
            if (!(chain in seen)) { print "chain " chain ": no result"; bad++ }
        if (!done) { print "simulation did not finish the shift"; bad++ }
        exit (bad > 0 || chains == 0)
    }
' "$build/lengths.txt" "$build/shift.log" || fail "scan shift mismatch"
echo "SCAN SHIFT PASS"
