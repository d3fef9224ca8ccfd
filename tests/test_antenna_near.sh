#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# test_antenna_near.sh : the near-limit antenna reader on good and bad reports
# ----------------------------------------------------------------------------
#
# Usage: tests/test_antenna_near.sh [--work DIR]
# Feeds flow/scripts/antenna_near.tcl's reader short reports in the form of
# OpenROAD's check_antennas -verbose: one whose pins it must pick out, and
# bad ones (an unknown line, a ratio without its rule, no pin, no file) on
# which it must stop; and the tile inputs' gate area, which must stop the
# session on an area that is not positive or with no block master loaded.

set -u
cd "$(dirname "$0")/.."

work=build/checks/test_antenna_near
while [ $# -gt 0 ]; do
    case "$1" in
        --work) work=$2; shift 2 ;;
        *)      echo "FAIL unknown argument $1"; exit 1 ;;
    esac
done
command -v openroad >/dev/null || { echo "FAIL openroad is not installed"; exit 1; }
rm -rf "$work"
mkdir -p "$work"
work=$(cd "$work" && pwd)
failures=0

# Two nets: the D input of a register at 199.91 of 200 on Metal4 (with a
# diffusion-credited rule above it on Metal5, which must not count), and a
# delay cell input under the rule on Metal2 and over it on Metal3, where the
# checker marks the line as violated
cat > "$work/good.rpt" <<'REPORT'
Net: net1180
  Pin:   u_sum.p23_i\[2\]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
    Layer: Via3
      Partial area ratio:    0.16
      Required ratio:   20.00 (Gate area) 
      Cumulative area ratio:    0.48
      Required ratio:    0.00 (Cumulative area) 

    Layer: Metal4
      Partial area ratio:  198.57
      Required ratio:    0.00 (Gate area) 
      Cumulative area ratio:  199.91
      Required ratio:  200.00 (Cumulative area) 
      Partial area ratio:  894.35
      Required ratio:    0.00 (Side area) 
      Cumulative area ratio:  901.93
      Required ratio:    0.00 (Cumulative side area) 

    Layer: Metal5
      Partial area ratio:    2.38
      Required ratio:    0.00 (Gate area) 
      Cumulative area ratio:  202.29
      Required ratio: 28272.00 (Cumulative area) 

Net: _00000_
  Pin:   hold4082/A (sg13g2_dlygate4sd3_1)
    Layer: Metal2
      Partial area ratio:   13.63
      Required ratio:    0.00 (Gate area) 
      Cumulative area ratio:   13.63
      Required ratio:  200.00 (Cumulative area) 

    Layer: Metal3
      Partial area ratio:  202.52
      Required ratio:    0.00 (Gate area) 
      Cumulative area ratio:  216.15
      Required ratio:  200.00 (Cumulative area) (VIOLATED)


REPORT
sed '0,/Layer: Metal4/s//Layer: Metal4\n      Antenna diode area:    0.00/' "$work/good.rpt" > "$work/unknown_line.rpt"
sed '0,/Cumulative area ratio:  199.91/{/Cumulative area ratio:  199.91/d}' "$work/good.rpt" > "$work/no_ratio.rpt"
grep -v "Required ratio" "$work/good.rpt" | grep -v "area ratio" > "$work/no_pin.rpt"
: > "$work/empty.rpt"
for name in unknown_line no_ratio no_pin; do
    if cmp -s "$work/good.rpt" "$work/$name.rpt"; then
        echo "test_antenna_near: could not make the bad report $name"
        failures=$((failures + 1))
    fi
done

# One session a report; it prints the pins at or above each fraction
run_reader() {
    local report=$1
    cat > "$work/read.tcl" <<TCL
source $PWD/flow/scripts/antenna_near.tcl
foreach fraction {0.9 0.9995 1.0} {
  puts "NEAR \$fraction [llength [antenna_near_read \$fraction $report]]"
}
foreach entry [antenna_near_read 0.9 $report] {
  puts "PIN [lindex \$entry 1] [format %.4f [lindex \$entry 2]] [lindex \$entry 3]"
}
TCL
    openroad -no_init -no_splash -exit "$work/read.tcl"
}

run_reader "$work/good.rpt" > "$work/good.log" 2>&1
status=$?
expected="NEAR 0.9 2
NEAR 0.9995 2
NEAR 1.0 1
PIN u_sum.p23_i\\[2\\]\$_DFF_PN0_/D 0.9995 Metal4
PIN hold4082/A 1.0808 Metal3"
if [ $status -eq 0 ] && [ "$(grep -E '^(NEAR|PIN) ' "$work/good.log")" == "$expected" ]; then
    echo "test_antenna_near: good report read as expected"
else
    echo "test_antenna_near: good report misread (status $status), see $work/good.log"
    failures=$((failures + 1))
fi

expect_fail() {
    local name=$1 text=$2
    run_reader "$work/$name.rpt" > "$work/$name.log" 2>&1
    local status=$?
    if [ $status -ne 0 ] && grep -q "$text" "$work/$name.log" && ! grep -q "^NEAR " "$work/$name.log"; then
        echo "test_antenna_near: $name stops as expected"
    else
        echo "test_antenna_near: $name did not stop with \"$text\" (status $status), see $work/$name.log"
        failures=$((failures + 1))
    fi
}
expect_fail unknown_line "FLW-0703"
expect_fail no_ratio     "FLW-0702"
expect_fail no_pin       "FLW-0704"
expect_fail empty        "FLW-0704"
expect_fail missing      "FLW-0701"

# The tile inputs' gate area: an area that is not a positive number, and a
# session with no block master to give it to, must stop the session
gate_area_fail() {
    local name=$1 area=$2 text=$3
    echo "source $PWD/flow/scripts/antenna_near.tcl" > "$work/$name.tcl"
    echo 'puts "SOURCED"' >> "$work/$name.tcl"
    ECO_TILE_GATE_AREA=$area openroad -no_init -no_splash -exit "$work/$name.tcl" > "$work/$name.log" 2>&1
    local status=$?
    if [ $status -ne 0 ] && grep -q "$text" "$work/$name.log" && ! grep -q "^SOURCED" "$work/$name.log"; then
        echo "test_antenna_near: $name stops as expected"
    else
        echo "test_antenna_near: $name did not stop with \"$text\" (status $status), see $work/$name.log"
        failures=$((failures + 1))
    fi
}
gate_area_fail gate_area_word  x    "FLW-0718"
gate_area_fail gate_area_zero  0    "FLW-0718"
gate_area_fail gate_area_no_db 0.05 "FLW-0719"

if [ $failures -ne 0 ]; then
    echo "FAIL test_antenna_near: $failures cases"
    exit 1
fi
echo "PASS test_antenna_near"
