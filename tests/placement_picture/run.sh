#!/bin/sh
# The traced placement picture must give a gate the unit of most registers that it feeds, leave a gate
# that feeds only a port grey, and refuse a DEF that it cannot read.
set -u
here=$(cd "$(dirname "$0")" && pwd)
python=${PYTHON_EXE:-python3}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

cat > "$work/cells.lef" <<'LEF'
MACRO flop
  SIZE 4 BY 2 ;
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN D
    DIRECTION INPUT ;
  END D
  PIN SCD
    DIRECTION INPUT ;
  END SCD
  PIN Q
    DIRECTION OUTPUT ;
  END Q
END flop
MACRO inverter
  SIZE 1 BY 2 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END inverter
LEF

# _000001_ feeds a lane 1 register, _000002_ feeds two lane 2 registers and one of lane 1 through
# rebuffer7, and _000003_ feeds only the port done
cat > "$work/placed.def" <<'DEF'
VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 7 ;
    - u_cluster.g_lane\[1\].u_lane.a_q flop + PLACED ( 2000 2000 ) N ;
    - u_cluster.g_lane\[2\].u_lane.b_q flop + PLACED ( 20000 2000 ) N ;
    - u_cluster.g_lane\[2\].u_lane.c_q flop + PLACED ( 20000 6000 ) N ;
    - _000001_ inverter + PLACED ( 8000 2000 ) N ;
    - _000002_ inverter + PLACED ( 10000 2000 ) N ;
    - rebuffer7 inverter + PLACED ( 14000 2000 ) N ;
    - _000003_ inverter + PLACED ( 30000 2000 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - start + NET start + DIRECTION INPUT + USE SIGNAL ;
    - done + NET done + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 7 ;
    - clk ( PIN clk ) ( u_cluster.g_lane\[1\].u_lane.a_q CLK ) ( u_cluster.g_lane\[2\].u_lane.b_q CLK )
      ( u_cluster.g_lane\[2\].u_lane.c_q CLK ) + USE SIGNAL ;
    - start ( PIN start ) ( _000001_ A ) ( _000003_ A ) + USE SIGNAL ;
    - n1 ( _000001_ Y ) ( u_cluster.g_lane\[1\].u_lane.a_q D ) + USE SIGNAL ;
    - n2 ( u_cluster.g_lane\[1\].u_lane.a_q Q ) ( _000002_ A ) + USE SIGNAL ;
    - n3 ( _000002_ Y ) ( rebuffer7 A ) + USE SIGNAL ;
    - n4 ( rebuffer7 Y ) ( u_cluster.g_lane\[2\].u_lane.b_q D ) ( u_cluster.g_lane\[2\].u_lane.c_q D )
      ( u_cluster.g_lane\[1\].u_lane.a_q SCD ) + USE SIGNAL ;
    - done ( _000003_ Y ) ( PIN done ) + USE SIGNAL ;
END NETS
END DESIGN
DEF

picture() {
    "$python" "$here/../../scripts/placement_picture.py" "$1" "$work/placed.png" --lef "$work/cells.lef" \
        --trace --legend --cell-table "$work/cells.tsv" > "$work/out.txt" 2>&1
}

row() {
    printf '%s\t%s\t%s\t%s' "$@"
}

check() {
    name=$1
    shift
    if "$@"; then
        passed=$((passed + 1)); echo "pass $name"
    else
        failed=$((failed + 1)); echo "FAIL $name"; cat "$work/out.txt"
    fi
}

expect_error() {
    name=$1 def=$2 pattern=$3
    rm -f "$work/placed.png"
    picture "$def"
    status=$?
    check "$name (exit $status)" sh -c "[ $status -ne 0 ] && grep -q -- '$pattern' '$work/out.txt' && [ ! -f '$work/placed.png' ]"
}

picture "$work/placed.def"
check "good DEF drawn (exit $?)" test -s "$work/placed.png"
check "_000001_ traced to lane 1" grep -qxF "$(row _000001_ inverter 'lane 1' traced)" "$work/cells.tsv"
check "_000002_ traced to lane 2" grep -qxF "$(row _000002_ inverter 'lane 2' traced)" "$work/cells.tsv"
check "rebuffer7 traced to lane 2" grep -qxF "$(row rebuffer7 inverter 'lane 2' traced)" "$work/cells.tsv"
check "_000003_ grey" grep -qxF "$(row _000003_ inverter other 'reach only output ports')" "$work/cells.tsv"
check "register by name" grep -qxF "$(row 'u_cluster.g_lane\[2\].u_lane.c_q' flop 'lane 2' name)" "$work/cells.tsv"
check "grey count" grep -qx "grey cells, no unit by name or trace: 1 of 7" "$work/out.txt"

expect_error "absent DEF" "$work/absent.def" "cannot read"
sed 's/( rebuffer7 Y ) (/( rebuffer7 Y (/' "$work/placed.def" > "$work/garbled.def"
expect_error "garbled net" "$work/garbled.def" "net not read"
sed '/^NETS/,/^END NETS/d' "$work/placed.def" > "$work/no_nets.def"
expect_error "no nets" "$work/no_nets.def" "no NETS section"
sed 's/( _000001_ A )/( _000001_ B )/' "$work/placed.def" > "$work/pin.def"
expect_error "pin not in the LEF" "$work/pin.def" "has no pin B"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
