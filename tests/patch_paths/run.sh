#!/usr/bin/env bash
# the patch path check passes a patch of the RTL alone and refuses one that edits, adds or renames a
# file under a kept-out folder, an empty patch and a missing one
set -u
cd "$(dirname "$0")/../.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0
check() { python3 scripts/check_patch_paths.py "$1" --keep-out tb model tests/cases > "$1.log" 2>&1; }

# a removed line that begins with two dashes is hunk content, not a header
printf -- '--- a/rtl/lane.sv\n+++ b/rtl/lane.sv\n@@ -1,3 +1,2 @@\n a\n--- a/tb/x.sv\n b\n' > "$work/rtl.patch"
printf -- '--- a/rtl/lane.sv\n+++ b/rtl/lane.sv\n@@ -1 +1 @@\n-a\n+b\n--- a/tb/bench.sv\n+++ b/tb/bench.sv\n@@ -1 +1 @@\n-a\n+b\n' > "$work/bench.patch"
printf -- 'diff --git a/model/new.py b/model/new.py\nnew file mode 100644\n--- /dev/null\n+++ b/model/new.py\n@@ -0,0 +1 @@\n+a\n' > "$work/model.patch"
printf -- 'diff --git a/rtl/old.sv b/tests/cases/old.sv\nsimilarity index 100%%\nrename from rtl/old.sv\nrename to tests/cases/old.sv\n' > "$work/rename.patch"
: > "$work/empty.patch"

check "$work/rtl.patch" || { echo "RTL patch refused"; status=1; }
for bad in bench model rename; do
    check "$work/$bad.patch"
    [ $? -eq 1 ] || { echo "$bad patch not refused"; status=1; }
done
for unread in empty missing; do
    check "$work/$unread.patch"
    [ $? -eq 2 ] || { echo "$unread patch not taken as unreadable"; status=1; }
done
[ $status -eq 0 ] && echo "patch path check test PASS" || echo "patch path check test FAIL"
exit $status
