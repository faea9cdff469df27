#!/usr/bin/env bash
# no unknown control output after both resets, in four-state simulation
# usage: scripts/check_reset_x.sh [rtl | netlist NETLIST | self-test]
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${RESET_X_BUILD:-build/reset_x}
PDK_ROOT=${PDK_ROOT:-/opt/pdk}
mkdir -p "$build" || { echo "cannot make $build"; exit 1; }
bench=tests/reset_x/reset_x_tb.sv
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
memories=("$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
          "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v")
kit_models=(tb/models/sg13g2_slgcp_1.v tb/models/sg13g2_mux2_1.v)
time_limit=${RESET_X_TIME_LIMIT:-300}

require() {
    local missing=0
    for file in "$@"; do
        [ -f "$file" ] || { echo "missing file: $file"; missing=1; }
    done
    return $missing
}

# Runs one simulation from a file list and judges its log. The simulator's exit code, the
# verdict line and the absence of a failing line must all agree.
simulate() {
    local list=$1 log=$2 start status
    start=$(date +%s.%N)
    timeout "$time_limit" taskset -c 6,7 tools/four_state_sim.sh "$list" reset_x_tb 1 > "$log" 2>&1
    status=$?
    printf 'simulation: %.1f s, exit %d, log %s\n' "$(echo "$(date +%s.%N) - $start" | bc)" "$status" "$log"
    grep -E '^(output|left out|read 0x|RESET X)' "$log"
    if [ "$status" -eq 124 ]; then
        echo "simulation stopped after $time_limit s"
        return 1
    fi
    if [ "$status" -ne 0 ] || ! grep -qx 'RESET X PASS' "$log" || grep -q 'RESET X FAIL' "$log"; then
        grep -iE 'error|fatal' "$log" | head -10
        [ "$status" -eq 0 ] || echo "simulator exit $status"
        grep -q 'RESET X FAIL' "$log" || echo "RESET X FAIL"
        return 1
    fi
}

# RTL from a folder holding the files that design.json lists
run_rtl() {
    local label=$1 source_root=$2 list=$build/$1.f
    local files
    files=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') ||
        { echo "cannot read design.json"; return 1; }
    files=$(printf '%s\n' "$files" | sed "s|^|$source_root/|")
    # shellcheck disable=SC2086
    require "${memories[@]}" "${kit_models[@]}" $files "$bench" || return 1
    {
        echo "+define+FUNCTIONAL"
        printf '%s\n' "${memories[@]}" "${kit_models[@]}" $files "$bench"
    } > "$list"
    simulate "$list" "$build/$label.log"
}

run_netlist() {
    local netlist=$1 list=$build/netlist.f
    require "$netlist" "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" "${memories[@]}" "$bench" || return 1
    printf '%s\n' +define+FUNCTIONAL +define+NETLIST "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
        "${memories[@]}" "$netlist" "$bench" > "$list"
    simulate "$list" "$build/netlist.log"
}

self_test() {
    local bad=$build/no_reset_rtl changed
    # the reply FIFO count loses its reset, so reply_tvalid stays unknown after reset
    rm -rf "$bad"
    mkdir -p "$bad/rtl"
    cp rtl/*.sv "$bad/rtl/" || return 1
    sed -i "/count_q <= 4'd0;/d" "$bad/rtl/reply_output.sv"
    changed=$(diff rtl/reply_output.sv "$bad/rtl/reply_output.sv" | grep -c '^<')
    if [ "$changed" -ne 1 ]; then
        echo "FAIL: the edit removed $changed lines of rtl/reply_output.sv, 1 wanted"
        return 1
    fi
    diff rtl/reply_output.sv "$bad/rtl/reply_output.sv"

    echo "== RTL with the reply FIFO count unreset"
    if run_rtl no_reset "$bad"; then
        echo "FAIL: the check passed the RTL with the reply FIFO count unreset"
        return 1
    fi
    if ! grep -Eq '^output reply_tvalid +control +[0-9]+ samples +[1-9][0-9]* unknown .*FAIL$' "$build/no_reset.log"; then
        echo "FAIL: the unreset RTL failed for another reason than an unknown reply_tvalid"
        return 1
    fi
    echo "== RTL"
    if ! run_rtl rtl .; then
        echo "FAIL: the check failed the clean RTL"
        return 1
    fi
    echo "pass: the unreset count fails and the clean RTL passes"
}

case "${1:-rtl}" in
rtl)
    run_rtl rtl .
    ;;
netlist)
    [ $# -ge 2 ] || { echo "usage: $0 netlist NETLIST"; exit 2; }
    run_netlist "$2"
    ;;
self-test)
    self_test
    ;;
*)
    echo "usage: $0 [rtl | netlist NETLIST | self-test]"
    exit 2
    ;;
esac
