#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# test_boundary_compare.sh : boundary_compare.py refuses a bad input
# ----------------------------------------------------------------------------
# A truncated log, a pin in one form only, a difference above 0.050 ns, an
# unparsed line, logs without a pin, a log without its budget reference and
# forms that take a budget from different pins must each fail the
# comparison; a small set of agreeing logs must pass.

set -uo pipefail
cd "$(dirname "$0")/.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

# Eight session logs of two pins each, the flat slack 0.020 ns under the
# hierarchical one, both forms taking the budget from the same pin, whose
# flat form's own mean gives a pin 0.150 ns later
write_logs() {
  local folder=$1 form mode corner offset
  mkdir -p "$folder"
  for form in hier flat; do
    offset=0.000
    [ $form = flat ] && offset=0.020
    for mode in func shift; do
      for corner in slow_1p08V_125C fast_1p32V_m40C; do
        {
          echo "boundary_timing: $form $mode $corner loaded in 1 s"
          if [ $form = hier ]; then
            echo 'BOUNDARY REFERENCE clk_scan u_a$_DFF_PN0_/CLK 3.6120 u_a$_DFF_PN0_/CLK 3.6120'
          else
            echo 'BOUNDARY REFERENCE clk_scan u_a$_DFF_PN0_/CLK 3.6120 u_tile3/u_b/CLK 3.7620'
          fi
          awk -v offset=$offset 'BEGIN {
            printf "BOUNDARY u_tile0/acc_half %.4f %.4f\n", 0.400 - offset, 0.150 - offset
            printf "BOUNDARY u_tile0/scan_out %.4f none\n", 3.000 - offset
          }'
          echo "boundary_timing: 2 pins timed in 1 s"
          echo "BOUNDARY END $form $mode $corner 2"
        } > "$folder/${form}_${mode}_${corner}.log"
      done
    done
  done
}

# The verdict must come with the reason that the case was built for
expect() {
  local verdict=$1 case=$2 text=$3 reason=$4
  python3 scripts/boundary_compare.py "$work/$case" > "$work/$case.out" 2>&1
  local result=$?
  if { [ $verdict = pass ] && [ $result -eq 0 ]; } || { [ $verdict = fail ] && [ $result -ne 0 ]; } &&
     grep -q "$reason" "$work/$case.out"; then
    echo "PASS boundary_compare.py $text"
  else
    echo "FAIL boundary_compare.py $text"
    sed 's/^/  /' "$work/$case.out"
    status=1
  fi
}

# ============================================================================
# Cases
# ============================================================================

write_logs "$work/good"
expect pass good "passes agreeing logs" "^BOUNDARY PASS"
expect pass good "reports the reference offset" "^FIGURE boundary_reference_offset_shift_slow_1p08V_125C_ns *0.150$"

write_logs "$work/truncated"
head -n 2 "$work/truncated/flat_func_slow_1p08V_125C.log" > "$work/truncated/cut"
mv "$work/truncated/cut" "$work/truncated/flat_func_slow_1p08V_125C.log"
expect fail truncated "rejects a truncated log" "did not end with its BOUNDARY END"

write_logs "$work/missing"
sed -i -e '/scan_out/d' -e 's/ 2$/ 1/' "$work/missing/hier_shift_fast_1p32V_m40C.log"
expect fail missing "rejects a pin in one form only" "scan_out in the flat form only"

write_logs "$work/apart"
sed -i 's/ 0.1500$/ 0.2200/' "$work/apart/hier_func_fast_1p32V_m40C.log"
expect fail apart "rejects a difference above 0.050 ns" "1 differences above 0.050"

write_logs "$work/unparsed"
sed -i 's/acc_half 0.4000/acc_half 0.4x00/' "$work/unparsed/hier_func_slow_1p08V_125C.log"
expect fail unparsed "rejects an unparsed pin line" "unparsed line"

write_logs "$work/empty"
for log in "$work"/empty/*.log; do
  grep -v "^BOUNDARY u_" "$log" | sed 's/ 2$/ 0/' > "$log.new" && mv "$log.new" "$log"
done
expect fail empty "rejects logs without a compared pin" "no pin compared"

write_logs "$work/unreferenced"
sed -i '/REFERENCE/d' "$work/unreferenced/flat_shift_slow_1p08V_125C.log"
expect fail unreferenced "rejects a log without its budget reference" "no budget reference logged"

write_logs "$work/elsewhere"
sed -i 's|REFERENCE clk_scan u_a|REFERENCE clk_scan u_c|' "$work/elsewhere/flat_func_fast_1p32V_m40C.log"
expect fail elsewhere "rejects budgets from different pins" "clk_scan budgets from u_c"

exit $status
