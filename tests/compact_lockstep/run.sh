#!/usr/bin/env bash
# usage: tests/compact_lockstep/run.sh BUILD_DIR
set -u -o pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
if [ $# -ne 1 ]; then
  echo "usage: tests/compact_lockstep/run.sh BUILD_DIR"
  exit 2
fi
mkdir -p "$1" || exit 1
build=$(cd "$1" && pwd)
jobs=${LOCKSTEP_JOBS:-2}
pulses=${LOCKSTEP_PULSES:-15000}
seeds=${LOCKSTEP_SEEDS:-"1 2 3 4"}
four_state_seeds=${LOCKSTEP_FOUR_STATE_SEEDS:-"5 6"}
run_limit=600
prefix=compact_
start=$(date +%s)

die() {
  echo "$*"
  echo "LOCKSTEP FAIL"
  exit 1
}

for tool in git tar patch python3 verilator timeout bc; do
  command -v "$tool" > /dev/null || die "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || die "PDK_ROOT is not set"
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sram_files=(
  "$sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram_dir/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$sram_dir/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  "$sram_dir/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
)
for file in "${sram_files[@]}"; do
  [ -f "$file" ] || die "memory model $file not found"
done

# source copies of the four-lane and the compact level
lane4_changes=(eco/amp_mismatch.patch eco/release_id.patch derivative/lanes.patch derivative/repairs.patch derivative/bench.patch)

make_copy() {
  local copy=$build/$1/src
  shift
  rm -rf "$copy"
  mkdir -p "$copy" || return 1
  (cd "$root" && git ls-files | grep -v -e '^doc/' -e '^runs/' -e '^eco/' -e '^derivative/' | tar -c -T -) \
    | tar -x -C "$copy" || return 1
  for change in "$@"; do
    patch -s -d "$copy" -p1 --no-backup-if-mismatch < "$root/$change" || { echo "$change does not apply"; return 1; }
  done
}

git -C "$root" rev-parse --git-dir > /dev/null 2>&1 || die "$root is not a repository checkout"
make_copy lane4 "${lane4_changes[@]}" || die "four-lane source copy failed"
make_copy compact "${lane4_changes[@]}" derivative/compact.patch || die "compact source copy failed"
lane4=$build/lane4/src
cmp -s "$lane4/tb/tb_garble_resolver.sv" "$build/compact/src/tb/tb_garble_resolver.sv" \
  || die "the compact copy's testbench differs from the four-lane one"
echo "source copies: $lane4 and $build/compact/src"

# cases of the four-lane model, which both levels are judged by
(cd "$lane4/model" && python3 gen_cases.py) > "$build/cases.log" 2>&1 || die "case generation failed, see $build/cases.log"
case_root=$lane4/tests/cases

# design files, and those of the cluster engine's unit bench
design_files() {
  (cd "$1" && python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
}
unit_files() {
  grep -o '^\$root/rtl/[a-z0-9_]*\.sv' "$1/tests/unit/run_cluster_engine.sh" | sed 's#^\$root/rtl/##'
}
mapfile -t lane4_files < <(design_files "$lane4")
mapfile -t compact_files < <(design_files "$build/compact/src")
mapfile -t lane4_unit < <(unit_files "$lane4")
mapfile -t compact_unit < <(unit_files "$build/compact/src")
[ ${#lane4_files[@]} -gt 0 ] && [ ${#compact_files[@]} -gt 0 ] || die "no design files in design.json"
[ ${#lane4_unit[@]} -gt 0 ] && [ ${#compact_unit[@]} -gt 0 ] || die "no RTL list in tests/unit/run_cluster_engine.sh"

# compact copy with every module renamed
compact_paths=()
for file in "${compact_files[@]}"; do
  compact_paths+=("$build/compact/src/$file")
done
python3 "$here/rename_modules.py" --prefix "$prefix" --out "$build/compact/renamed" "${compact_paths[@]}" \
  || die "renaming the compact copy failed"

# tests of the top-level testbench: those of design.json, and any more that the bench script runs
mapfile -t top_runs < <(cd "$lane4" && python3 - <<'LIST'
import json
import re
import sys

runs = [arguments.split() for arguments in json.load(open("design.json"))["bench"]["plusargs"]]
names = [next(word[6:] for word in run if word.startswith("+test=")) for run in runs]
lists = [found for found in re.findall(r"\btests=\(([^)]*)\)", open("tb/run_bench.sh").read()) if found.strip()]
if len(lists) != 1:
    sys.exit("tb/run_bench.sh: no default test list")
for name in lists[0].split():
    if name not in names:
        runs.append([f"+test={name}"])
        names.append(name)
for run in runs:
    print(" ".join(run))
LIST
)
[ ${#top_runs[@]} -gt 0 ] || die "no test of the top-level testbench found"

# lockstep builds of one compact copy, given its renamed RTL and any further Verilator options
build_top() {
  local renamed=$1
  local work=$2
  local file
  shift 2
  mkdir -p "$work"
  python3 "$here/lockstep_bench.py" --bench "$lane4/tb/tb_garble_resolver.sv" --top "$lane4/rtl/garble_resolver.sv" \
    --prefix "$prefix" --out "$work/tb_compact_lockstep.sv" || return 1
  {
    echo "+define+FUNCTIONAL"
    printf '%s\n' "${sram_files[@]}"
    for file in "${lane4_files[@]}"; do echo "$lane4/$file"; done
    for file in "${compact_files[@]}"; do echo "$renamed/$(basename "$file")"; done
    echo "$lane4/tb/models/sg13g2_slgcp_1.v"
    echo "$lane4/tb/models/sg13g2_mux2_1.v"
    echo "$work/tb_compact_lockstep.sv"
  } > "$work/files.f"
  verilator --binary --timing -j "$jobs" --top-module tb_compact_lockstep -Mdir "$work/verilator" "$@" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -f "$work/files.f" > "$work/verilator_build.log" 2>&1 \
    || { tail -20 "$work/verilator_build.log"; return 1; }
}

build_cluster() {
  local renamed=$1
  local work=$2
  local file
  shift 2
  mkdir -p "$work"
  {
    echo "+define+FUNCTIONAL"
    echo "$sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    echo "$sram_dir/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
    for file in "${lane4_unit[@]}"; do echo "$lane4/rtl/$file"; done
    for file in "${compact_unit[@]}"; do echo "$renamed/$file"; done
    echo "$lane4/tb/models/sg13g2_slgcp_1.v"
    echo "$here/cluster_lockstep_tb.sv"
  } > "$work/files.f"
  verilator --binary --timing -j "$jobs" --top-module cluster_lockstep_tb -Mdir "$work/verilator" "$@" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -f "$work/files.f" > "$work/verilator_build.log" 2>&1 \
    || { tail -20 "$work/verilator_build.log"; return 1; }
}

# A run passes with the bench's own pass line, a lockstep summary and no mismatch. A run that
# times out or crashes has no summary and fails.
verdict() {
  if grep -q '^LOCKSTEP MISMATCH' "$1"; then
    echo mismatch
  elif grep -qx 'BENCH PASS' "$1" && ! grep -q 'BENCH FAIL' "$1" && grep -q '^LOCKSTEP c' "$1"; then
    echo pass
  else
    echo fail
  fi
}

passed=0
failed=0
top_logs=()
top_four_state_logs=()
cluster_logs=()
cluster_four_state_logs=()

# run LABEL LOG EXPECTED COMMAND...: EXPECTED is pass, or mismatch for a broken copy
run() {
  local label=$1
  local log=$2
  local expected=$3
  local seconds
  local result
  shift 3
  seconds=$(date +%s.%N)
  timeout "$run_limit" "$@" > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $seconds" | bc)
  result=$(verdict "$log")
  if [ "$result" = "$expected" ]; then
    passed=$((passed + 1))
    printf '%-42s %-8s %6.1f s  %s\n' "$label" "$result" "$seconds" \
      "$(grep -m1 -e '^LOCKSTEP MISMATCH' -e '^LOCKSTEP c' "$log" | cut -c1-160)"
    if [ "$result" = pass ]; then
      grep -e '^COVERAGE' -e '^windows:' -e '^pulses:' -e '^decisions:' -e '^resets:' "$log" | sed 's/^/    /'
    fi
  else
    failed=$((failed + 1))
    printf '%-42s %-8s %6.1f s  FAIL, expected %s (%s)\n' "$label" "$result" "$seconds" "$expected" "$log"
    grep -m3 -e 'FAIL' -e 'MISMATCH' -e 'rror' "$log" | sed 's/^/    /'
  fi
}

# top-level lockstep on every test of the bench, in both simulators
top=$build/top
build_top "$build/compact/renamed" "$top" || die "top-level lockstep build failed, see $top/verilator_build.log"
echo "top-level lockstep built: $(( $(date +%s) - start )) s from the start"
for arguments in "${top_runs[@]}"; do
  read -r -a words <<< "$arguments"
  name=${words[0]#+test=}
  top_logs+=("$top/$name.log")
  run "top $name" "$top/$name.log" pass \
    "$top/verilator/Vtb_compact_lockstep" "${words[@]}" +period_ns=6.25 +case_root="$case_root"
done
for arguments in "${top_runs[@]}"; do
  read -r -a words <<< "$arguments"
  name=${words[0]#+test=}
  four_state_words=()
  for word in "${words[@]}"; do
    case "$word" in
      +verilator+*) ;;
      *) four_state_words+=("$word") ;;
    esac
  done
  top_four_state_logs+=("$top/four_state_$name.log")
  run "top $name (four-state)" "$top/four_state_$name.log" pass \
    "$root/tools/four_state_sim.sh" "$top/files.f" tb_compact_lockstep 1 "${four_state_words[@]}" +period_ns=6.25 \
    +case_root="$case_root"
done

# cluster-engine lockstep on random stimulus
cluster=$build/cluster
build_cluster "$build/compact/renamed" "$cluster" || die "cluster-engine lockstep build failed, see $cluster/verilator_build.log"
for seed in $seeds; do
  cluster_logs+=("$cluster/seed$seed.log")
  run "cluster seed $seed" "$cluster/seed$seed.log" pass \
    "$cluster/verilator/Vcluster_lockstep_tb" +seed="$seed" +pulses="$pulses"
done
for seed in $four_state_seeds; do
  cluster_four_state_logs+=("$cluster/four_state_seed$seed.log")
  run "cluster seed $seed (four-state)" "$cluster/four_state_seed$seed.log" pass \
    "$root/tools/four_state_sim.sh" "$cluster/files.f" cluster_lockstep_tb "$seed" +seed="$seed" +pulses="$pulses"
done

# Each broken copy is the renamed compact copy with one change, and must fail the locksteps that
# broken.tsv names, in both simulators. The cluster-engine lockstep holds no pulse list. These
# builds are compiled without optimization, which takes a third of the time, since each run
# ends at its first mismatch.
first_test=${top_runs[0]}
broken_copies=0
while IFS=$'\t' read -r name file original replacement benches; do
  [ -n "$name" ] || continue
  broken_copies=$((broken_copies + 1))
  case " $benches " in
    *" top "* | *" cluster "*) ;;
    *) die "broken copy $name names no lockstep" ;;
  esac
  work=$build/broken_$name
  rm -rf "$work"
  mkdir -p "$work"
  cp -r "$build/compact/renamed" "$work/renamed"
  python3 - "$work/renamed/$file" "$original" "$replacement" <<'CHANGE' || die "broken copy $name cannot be made"
import sys

path, original, replacement = sys.argv[1:]
text = open(path).read()
if text.count(original) != 1:
    sys.exit(f"{path}: '{original}' found {text.count(original)} times")
open(path, "w").write(text.replace(original, replacement))
CHANGE
  case " $benches " in
    *" top "*)
      build_top "$work/renamed" "$work/top" -CFLAGS -O0 || die "top-level lockstep build of broken copy $name failed"
      read -r -a words <<< "$first_test"
      run "broken $name: top ${words[0]#+test=}" "$work/top.log" mismatch \
        "$work/top/verilator/Vtb_compact_lockstep" "${words[@]}" +period_ns=6.25 +case_root="$case_root"
      run "broken $name: top (four-state)" "$work/top_four_state.log" mismatch \
        "$root/tools/four_state_sim.sh" "$work/top/files.f" tb_compact_lockstep 1 "${words[@]}" +period_ns=6.25 \
        +case_root="$case_root"
      ;;
  esac
  case " $benches " in
    *" cluster "*)
      build_cluster "$work/renamed" "$work/cluster" -CFLAGS -O0 || die "cluster-engine lockstep build of broken copy $name failed"
      run "broken $name: cluster seed 1" "$work/cluster.log" mismatch \
        "$work/cluster/verilator/Vcluster_lockstep_tb" +seed=1 +pulses="$pulses"
      run "broken $name: cluster (four-state)" "$work/cluster_four_state.log" mismatch \
        "$root/tools/four_state_sim.sh" "$work/cluster/files.f" cluster_lockstep_tb 1 +seed=1 +pulses="$pulses"
      ;;
  esac
done < "$here/broken.tsv"
[ "$broken_copies" -gt 0 ] || die "no broken copy listed in $here/broken.tsv"

# totals
top_cycles() {
  cat "$@" | awk '/^LOCKSTEP clk cycles/ { gsub(",", ""); clk += $4; pclk += $7; values += $10 }
    END { printf "%d clk and %d pclk cycles, %d values", clk, pclk, values }'
}
cluster_cycles() {
  cat "$@" | awk '/^LOCKSTEP cycles/ { gsub(",", ""); cycles += $3; values += $6 } END { printf "%d cycles, %d values", cycles, values }'
}
echo "compared, top level: $(top_cycles "${top_logs[@]}") (Verilator), $(top_cycles "${top_four_state_logs[@]}") (four-state)"
echo "compared, cluster engine: $(cluster_cycles "${cluster_logs[@]}") (Verilator), $(cluster_cycles "${cluster_four_state_logs[@]}") (four-state)"
echo "$passed as expected, $failed not, $(( $(date +%s) - start )) s"
if [ "$failed" -eq 0 ]; then
  echo "LOCKSTEP PASS"
else
  echo "LOCKSTEP FAIL"
  exit 1
fi
