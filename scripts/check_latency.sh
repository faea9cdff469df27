#!/usr/bin/env bash
# decision latency of every pulse of the workload: constant and at most 50 cycles
# usage: scripts/check_latency.sh rtl | netlist NETLIST | self-test
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${LATENCY_BUILD:-build/latency}
mkdir -p "$build"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
memories="$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

verdict() {
    grep -E "^FIGURE|decisions," "$1"
    grep -qx "LATENCY PASS" "$1"
}

run_rtl() {
    local log=$build/rtl_$1.log
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --top-module decision_latency_tb \
        --Mdir "$build/rtl_obj" -o latency tb/models/sg13g2_slgcp_1.v tb/models/sg13g2_mux2_1.v $memories $rtl tests/latency/decision_latency_tb.sv \
        > "$build/rtl_build.log" 2>&1 || { echo "build failed: $build/rtl_build.log"; return 1; }
    "$build/rtl_obj/latency" "${@:2}" > "$log" 2>&1
    verdict "$log"
}

case "${1:-rtl}" in
rtl)
    run_rtl pass
    ;;
netlist)
    netlist=$2
    printf '%s\n' +define+FUNCTIONAL +define+NETLIST "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" $memories "$netlist" \
        tests/latency/decision_latency_tb.sv > "$build/netlist.f"
    tools/four_state_sim.sh "$build/netlist.f" decision_latency_tb 1 > "$build/netlist.log" 2>&1
    verdict "$build/netlist.log"
    ;;
self-test)
    # a bound below the design's latency must fail
    if run_rtl tight +bound=47; then
        echo "FAIL: a bound of 47 cycles passed"
        exit 1
    fi
    echo "pass: a bound of 47 cycles fails"
    ;;
esac
