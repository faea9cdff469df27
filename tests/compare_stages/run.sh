#!/bin/sh
# The stage comparison must fail on a reference whose floorplan database is another stage's.
set -u
bad=build/compare_bad
[ -f build/flow/macros.odb ] || { echo "no macro database in build/flow: run make macros first"; exit 1; }
mkdir -p $bad/flow
cp build/flow/macros.odb $bad/flow/floorplan.odb

if make compare_stages REFERENCE=$bad COMPARE_STAGES=floorplan "$@" > $bad/compare.log 2>&1; then
    cat $bad/compare.log
    echo "FAIL: the comparison passed a floorplan against a macro database"
    exit 1
fi
grep "differs" $bad/compare.log || { cat $bad/compare.log; echo "FAIL: the comparison failed without a difference"; exit 1; }
echo "pass: the comparison refused the other database"
