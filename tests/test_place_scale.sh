#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# test_place_scale.sh : the scale copies' move on a small database
# ----------------------------------------------------------------------------
#
# Usage: tests/test_place_scale.sh [--work DIR]
# Builds a small block from the kit's LEF (as the platform of the flow names
# it) in which a register named as the top sum's scale copies drives three
# gates, and checks that flow/scripts/place_scale_top.tcl moves it to the
# median of their centres and leaves other registers where they are; then
# bad inputs on which it must stop: no matching register, a register with
# no output net, and one whose output net has no load.

set -u
cd "$(dirname "$0")/.."

work=build/checks/test_place_scale
while [ $# -gt 0 ]; do
    case "$1" in
        --work) work=$2; shift 2 ;;
        *)      echo "FAIL unknown argument $1"; exit 1 ;;
    esac
done
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
lef_dir=$FLOW_HOME/platforms/ihp-sg13g2/lef
command -v openroad >/dev/null || { echo "FAIL openroad is not installed"; exit 1; }
for lef in sg13g2_tech.lef sg13g2_stdcell.lef; do
    [ -f "$lef_dir/$lef" ] || { echo "FAIL $lef_dir/$lef is missing"; exit 1; }
done
rm -rf "$work"
mkdir -p "$work"
work=$(cd "$work" && pwd)
failures=0

# build.tcl CASE: a block of 200 x 200 um with the register at (10, 10) um
# and another register at (12, 12) um; in the good case the register drives
# three nand2 gates at (100, 20), (150, 60) and (40, 180) um and the other
# register's D pin, four loads whose median centre (the upper one of an
# even count) the register must take
cat > "$work/build.tcl" <<TCL
set db [ord::get_db]
odb::read_lef \$db $lef_dir/sg13g2_tech.lef
odb::read_lef \$db $lef_dir/sg13g2_stdcell.lef
set lib [lindex [\$db getLibs] end]
set chip [odb::dbChip_create \$db [\$db getTech]]
set block [odb::dbBlock_create \$chip top]
\$block setDieArea [odb::Rect "" 0 0 200000 200000]
set flop [\$db findMaster sg13g2_dfrbpq_1]
set nand [\$db findMaster sg13g2_nand2_1]
proc make_inst { block master name x y } {
  set inst [odb::dbInst_create \$block \$master \$name]
  \$inst setLocation \$x \$y
  \$inst setPlacementStatus PLACED
  return \$inst
}
set reg [make_inst \$block \$flop {u_sum.g_tile\\[2\\].scale_held\\[5\\]\$_DFF_PN0_} 10000 10000]
set other [make_inst \$block \$flop {u_sum.g_tile\\[2\\].ts_i\\[5\\]\$_DFF_PN0_} 12000 12000]
set q [odb::dbNet_create \$block q_net]
\$q setSigType SIGNAL
set case \$::env(PLACE_SCALE_CASE)
if { \$case != "no_output" } {
  [\$reg findITerm Q] connect \$q
}
if { \$case == "good" } {
  [\$other findITerm D] connect \$q
  set n 0
  foreach {x y} {100000 20000 150000 60000 40000 180000} {
    set gate [make_inst \$block \$nand load\$n \$x \$y]
    [\$gate findITerm A] connect \$q
    incr n
  }
}
set ::place_scale_no_run 1
source $PWD/flow/scripts/place_scale_top.tcl
if { \$case == "no_match" } {
  set pattern {u_other\\\\\\[*}
} else {
  set pattern {u_sum.g_tile\\\\\\[*\\\\\\].scale_held\\\\\\[*\\\\\\]*}
}
set moved [place_scale_moves \$block \$pattern]
set box [\$reg getBBox]
set obox [\$other getBBox]
puts "RESULT moved \$moved centre [expr {([\$box xMin] + [\$box xMax]) / 2}] [expr {([\$box yMin] + [\$box yMax]) / 2}] other [\$obox xMin] [\$obox yMin]"
TCL

run_case() {
    local name=$1
    PLACE_SCALE_CASE=$name openroad -no_init -no_splash -exit "$work/build.tcl" > "$work/$name.log" 2>&1
}

# Good case: the centre of the register lands on the median of the loads'
# centres, and the register that only loads the net stays put
run_case good
status=$?
nand_w=$(awk '/^MACRO sg13g2_nand2_1/{m=1} m&&/SIZE/{print $2*1000; exit}' "$lef_dir/sg13g2_stdcell.lef")
nand_h=$(awk '/^MACRO sg13g2_nand2_1/{m=1} m&&/SIZE/{print $4*1000; exit}' "$lef_dir/sg13g2_stdcell.lef")
# Loads' centres: the three nand2 gates and the other register's D pin
flop_w=$(awk '/^MACRO sg13g2_dfrbpq_1/{m=1} m&&/SIZE/{print $2*1000; exit}' "$lef_dir/sg13g2_stdcell.lef")
flop_h=$(awk '/^MACRO sg13g2_dfrbpq_1/{m=1} m&&/SIZE/{print $4*1000; exit}' "$lef_dir/sg13g2_stdcell.lef")
read -r expect_x expect_y < <(python3 -c "
w, h, fw, fh = int($nand_w), int($nand_h), int($flop_w), int($flop_h)
xs = sorted([x + w // 2 for x in (100000, 150000, 40000)] + [12000 + fw // 2])
ys = sorted([y + h // 2 for y in (20000, 60000, 180000)] + [12000 + fh // 2])
print(xs[len(xs) // 2], ys[len(ys) // 2])
")
line=$(grep "^RESULT" "$work/good.log")
if [ $status -eq 0 ] && [ "$line" = "RESULT moved 1 centre $expect_x $expect_y other 12000 12000" ]; then
    echo "test_place_scale: good case moves the register to ($expect_x, $expect_y)"
else
    echo "test_place_scale: good case gave '$line' (status $status), expected centre $expect_x $expect_y, see $work/good.log"
    failures=$((failures + 1))
fi

expect_fail() {
    local name=$1 text=$2
    run_case "$name"
    local status=$?
    if [ $status -ne 0 ] && grep -q "$text" "$work/$name.log" && ! grep -q "^RESULT" "$work/$name.log"; then
        echo "test_place_scale: $name stops as expected"
    else
        echo "test_place_scale: $name did not stop with \"$text\" (status $status), see $work/$name.log"
        failures=$((failures + 1))
    fi
}
expect_fail no_match  "FLW-0733"
expect_fail no_output "FLW-0730"
expect_fail no_load   "FLW-0731"

if [ $failures -ne 0 ]; then
    echo "FAIL test_place_scale: $failures cases"
    exit 1
fi
echo "PASS test_place_scale"
