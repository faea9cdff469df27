#!/usr/bin/env bash
# sign-off run of each level in turn, then every level's verdict; only SIGNOFF PASS passes
# Levels run one after the other because a whole run takes about 30 GB.
set -u
cd "$(dirname "$0")/.."

status=0
verdicts=()
for level in "$@"; do
    config=${level%%=*}
    out=${level#*=}
    log=$out.log
    mkdir -p "$(dirname "$out")"
    signoff run "$config" --out "$out" > "$log" 2>&1
    verdict=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$log" | tail -n 1)
    tail -n 3 "$log"
    if [ -z "$verdict" ]; then
        verdict="no verdict in $log"
    fi
    case $verdict in
        "SIGNOFF PASS"*) ;;
        *) status=1 ;;
    esac
    verdicts+=("$(printf '%-40s %s' "$config" "$verdict")")
done

echo "sign-off of every level:"
printf '  %s\n' "${verdicts[@]}"
exit $status
