#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# test_view_tables.sh : view_tables.py joins views, and refuses a bad input
# ----------------------------------------------------------------------------
# Three small views of one block, timed at 0.1, 0.2 and 0.4 ns, with a setup
# constraint equal to the slew, are joined into one; OpenSTA must then time
# the constraint at an input slew of 0.3 ns as 0.3 ns (slack 9.700 ns in a
# 10 ns period). A number apart by its last written digit is taken. Views
# that differ beyond their constraint values (a capacitance, an insertion
# 0.001 ns apart), slews
# out of order, a count of slews unlike the count of views, and a view that
# already holds tables must each be refused.

set -uo pipefail
cd "$(dirname "$0")/.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

# write_view FILE SLEW [CAPACITANCE [INSERTION]]
write_view() {
  local file=$1 slew=$2 capacitance=${3:-0.0100} insertion=${4:-1.20000}
  cat > "$file" <<EOF
library (blk) {
  delay_model : table_lookup;
  time_unit : "1ns";
  capacitive_load_unit (1,pF);
  voltage_unit : "1v";
  current_unit : "1uA";
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 20;
  slew_lower_threshold_pct_fall : 20;
  slew_upper_threshold_pct_rise : 80;
  slew_upper_threshold_pct_fall : 80;
  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("0.00100,  0.10000");
  }
  cell (blk) {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.0050;
      timing() {
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("$insertion");
        }
      }
    }
    pin("d") {
      direction : input;
      capacitance : $capacitance;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("-$slew");
        }
        fall_constraint(scalar) {
          values("-$slew");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("$slew");
        }
        fall_constraint(scalar) {
          values("$slew");
        }
      }
    }
  }
}
EOF
}

for slew in 0.1 0.2 0.4; do
  write_view "$work/blk_$slew.lib" $slew
done
views=("$work/blk_0.1.lib" "$work/blk_0.2.lib" "$work/blk_0.4.lib")

# expect pass|fail NAME TEXT REASON ARGS...
expect() {
  local verdict=$1 name=$2 text=$3 reason=$4
  shift 4
  python3 flow/scripts/view_tables.py "$@" > "$work/$name.out" 2>&1
  local result=$?
  if { { [ $verdict = pass ] && [ $result -eq 0 ]; } || { [ $verdict = fail ] && [ $result -ne 0 ]; }; } &&
     grep -q "$reason" "$work/$name.out"; then
    echo "PASS view_tables.py $text"
  else
    echo "FAIL view_tables.py $text"
    sed 's/^/  /' "$work/$name.out"
    status=1
  fi
}

# ============================================================================
# Cases
# ============================================================================

expect pass good "joins three views" "4 constraint tables over 3 input slews" \
  --slews 0.1,0.2,0.4 "${views[@]}" --out "$work/joined.lib"

# OpenSTA reads the joined view and interpolates between its slews
cat > "$work/top.v" <<'EOF'
module top (clk, d);
  input clk;
  input d;
  blk u_blk (.clk(clk), .d(d));
endmodule
EOF
cat > "$work/sta.tcl" <<EOF
read_liberty $work/joined.lib
read_verilog $work/top.v
link_design top
create_clock -name clk -period 10 [get_ports clk]
set_input_delay 0 -clock clk [get_ports d]
set_input_transition 0.3 [get_ports d]
report_checks -to u_blk/d -path_delay max -digits 3
EOF
if [ -s "$work/joined.lib" ] && sta -no_splash -exit "$work/sta.tcl" > "$work/sta.out" 2>&1 &&
   grep -Eq "^ *9\.700 +slack \(MET\)" "$work/sta.out"; then
  echo "PASS view_tables.py view timed at 0.3 ns between its slews"
else
  echo "FAIL view_tables.py view timed at 0.3 ns between its slews"
  sed 's/^/  /' "$work/sta.out" 2>/dev/null
  status=1
fi

write_view "$work/blk_round.lib" 0.4 0.0100 1.20001
expect pass round "takes a number apart by its last digit" "apart by at most 0.00001 ns" \
  --slews 0.1,0.2,0.4 "$work/blk_0.1.lib" "$work/blk_0.2.lib" "$work/blk_round.lib" --out "$work/round.lib"

write_view "$work/blk_late.lib" 0.4 0.0100 1.20100
expect fail late "refuses an insertion 0.001 ns apart" "differs from" \
  --slews 0.1,0.2,0.4 "$work/blk_0.1.lib" "$work/blk_0.2.lib" "$work/blk_late.lib" --out "$work/late.lib"

write_view "$work/blk_other.lib" 0.4 0.0200
expect fail apart "refuses views that differ beyond their constraints" "differs from" \
  --slews 0.1,0.2,0.4 "$work/blk_0.1.lib" "$work/blk_0.2.lib" "$work/blk_other.lib" --out "$work/apart.lib"

expect fail order "refuses slews out of order" "not positive and rising" \
  --slews 0.1,0.4,0.2 "${views[@]}" --out "$work/order.lib"

expect fail count "refuses a count of slews unlike that of views" "2 slews for 3 views" \
  --slews 0.1,0.2 "${views[@]}" --out "$work/count.lib"

expect fail joined "refuses a view that already holds tables" "already holds tables" \
  --slews 0.1,0.2,0.4 "$work/joined.lib" "$work/blk_0.2.lib" "$work/blk_0.4.lib" --out "$work/again.lib"

exit $status
