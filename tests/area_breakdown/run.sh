#!/usr/bin/env bash
# The area breakdown must give the known tables of a seven-cell netlist and its layout, and
# refuse an unparsed line, an unknown master, a netlist without cells, a short DEF and a
# master without a LEF size.
set -u

here=$(cd "$(dirname "$0")" && pwd)
breakdown="python3 $here/../../scripts/area_breakdown.py --liberty $here/cells.lib"
output=$(mktemp)
trap 'rm -f "$output"' EXIT
passed=0
failed=0

expect() {
  local name=$1 status=$2
  shift 2
  local patterns=()
  while [ "$1" != "--" ]; do
    patterns+=("$1")
    shift
  done
  shift
  $breakdown "$@" > "$output" 2>&1
  local actual=$?
  local missing=""
  for pattern in "${patterns[@]}"; do
    grep -qxF -- "$pattern" "$output" || missing="$missing [$pattern]"
  done
  if [ "$actual" -eq "$status" ] && [ -z "$missing" ]; then
    passed=$((passed + 1))
    echo "pass $name (exit $actual)"
  else
    failed=$((failed + 1))
    cat "$output"
    echo "FAIL $name: exit $actual, expected $status; missing$missing"
  fi
}

tab=$'\t'

# units, lane stages and classes
expect units 0 \
  "u_beta${tab}2${tab}0${tab}2${tab}0${tab}1${tab}4${tab}20.0${tab}0.0${tab}6.0${tab}0.0${tab}26.0${tab}68.4" \
  "u_cluster.g_lane[0]${tab}1${tab}0${tab}1${tab}0${tab}0${tab}2${tab}10.0${tab}0.0${tab}1.0${tab}0.0${tab}11.0${tab}28.9" \
  "outputs${tab}0${tab}0${tab}1${tab}0${tab}0${tab}1${tab}0.0${tab}0.0${tab}1.0${tab}0.0${tab}1.0${tab}2.6" \
  "total${tab}3${tab}0${tab}4${tab}0${tab}1${tab}7${tab}30.0${tab}0.0${tab}8.0${tab}0.0${tab}38.0${tab}100.0" \
  "u_cluster.g_lane[0]${tab}stage2${tab}1${tab}0${tab}1${tab}0${tab}2${tab}10.0${tab}0.0${tab}1.0${tab}0.0${tab}11.0" \
  "registers${tab}3${tab}30.0${tab}78.9" \
  "inverters and buffers${tab}2${tab}2.0${tab}5.3" \
  "adders and xor/xnor${tab}1${tab}4.0${tab}10.5" \
  "other logic${tab}1${tab}2.0${tab}5.3" \
  -- "$here/good.v"

# layout additions
expect layout 0 \
  "repair buffers${tab}1${tab}1.5${tab}buf_1 1" \
  "spare cells${tab}1${tab}1.0${tab}inv_1 1" \
  "fill and decap (excluded)${tab}1${tab}0.5${tab}fill_1 1" \
  "sg13g2_dfrbpq_1 to sg13g2_sdfrbpq_1${tab}1${tab}3.0" \
  "layout without fill and decap${tab}9${tab}43.5" \
  "growth${tab}${tab}5.5 (14.5 %)" \
  -- "$here/good.v" --layout "$here/good.def"

# layout measured by the LEF, whose scan flop is smaller than its Liberty area
expect layout_lef 0 \
  "sg13g2_dfrbpq_1 to sg13g2_sdfrbpq_1${tab}1${tab}2.0" \
  "layout without fill and decap${tab}9${tab}42.5" \
  -- "$here/good.v" --layout "$here/good.def" --lef "$here/cells.lef"

# refusals
expect unparsed_line 1 "area_breakdown: $here/unparsed.v:46: unparsed line: always @(posedge clk) y <= a;" \
  -- "$here/unparsed.v"
expect unknown_master 1 "area_breakdown: unknown cell masters: sg13g2_inv_9" -- "$here/unknown_master.v"
expect empty_netlist 1 "area_breakdown: $here/empty.v: no cells" -- "$here/empty.v"
expect short_def 1 "area_breakdown: $here/short.def: 10 components read, 11 declared" \
  -- "$here/good.v" --layout "$here/short.def"
expect unknown_def_master 1 "area_breakdown: unknown cell masters in the DEF: sg13g2_buf_99" \
  -- "$here/good.v" --layout "$here/unknown_master.def"

expect missing_lef_size 1 "area_breakdown: cell masters without a LEF size: sg13g2_fill_1" \
  -- "$here/good.v" --layout "$here/good.def" --lef "$here/no_fill.lef"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
