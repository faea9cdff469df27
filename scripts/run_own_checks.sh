#!/usr/bin/env bash
# the project's own checks on a routed build folder; every check runs, and any failure fails the set
set -u
flow=${1:-build/flow}
settings=${OWN_CHECK_SETTINGS:-flow/settings.tcl}
# a level whose frozen outline no longer holds its cells within the band lists the miss
listing=
if [ -n "${OWN_CHECK_PENDING:-}" ] && [ -n "${OWN_CHECK_KEY:-}" ]; then
    listing="--pending $OWN_CHECK_PENDING --key $OWN_CHECK_KEY"
fi
cd "$(dirname "$0")/.."
log_dir=build/own_checks
mkdir -p "$log_dir"

checks=(
    "reset_x_rtl|scripts/check_reset_x.sh rtl"
    "reset_x_netlist|scripts/check_reset_x.sh netlist $flow/final.v"
    "reset_x_self_test|scripts/check_reset_x.sh self-test"
    "latency_rtl|scripts/check_latency.sh rtl"
    "latency_netlist|scripts/check_latency.sh netlist $flow/final.v"
    "latency_self_test|scripts/check_latency.sh self-test"
    "scan_shift|scripts/check_scan_shift.sh $flow/final.v"
    "scan_shift_self_test|tests/scan_shift/run.sh"
    "outline_placed|python3 scripts/check_outline.py $flow/placed.def --settings $settings $listing"
    "outline_routed|python3 scripts/check_outline.py $flow/final.def --settings $settings --report $flow/reports/clock_lead_final.rpt $listing"
    "outline_self_test|CHECK_OUTLINE_SETTINGS=$settings CHECK_OUTLINE_PENDING=${OWN_CHECK_PENDING:-} CHECK_OUTLINE_KEY=${OWN_CHECK_KEY:-} tests/check_outline/run.sh"
)

failed=0
for entry in "${checks[@]}"; do
    name=${entry%%|*}
    command=${entry#*|}
    start=$(date +%s)
    if bash -c "$command" > "$log_dir/$name.log" 2>&1; then
        verdict=PASS
    else
        verdict=FAIL
        failed=$((failed + 1))
    fi
    printf '%-22s %s %5d s  %s\n' "$name" "$verdict" $(( $(date +%s) - start )) "$command"
done

if [ "$failed" -ne 0 ]; then
    echo "OWN CHECKS FAIL: $failed of ${#checks[@]} failed; logs in $log_dir"
    exit 1
fi
echo "OWN CHECKS PASS: ${#checks[@]} checks"
