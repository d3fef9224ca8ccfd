#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# test_report_excerpts.sh : report_excerpts.py refuses a bad input
# ----------------------------------------------------------------------------
# A report whose path has no slack line, and a run folder without reports,
# must both stop the script; a well-formed pair of reports must pass.

set -uo pipefail
cd "$(dirname "$0")/.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

good_path() {
  cat <<'RPT'
Startpoint: a_reg (rising edge-triggered flip-flop clocked by clk)
Endpoint: b_reg (rising edge-triggered flip-flop clocked by clk)
Path Group: clk
Path Type: max

                                        1.0000   data arrival time
-------------------------------------------------------------------------------------
                                        0.1234   slack (MET)
RPT
}

for corner in slow_1p08V_125C fast_1p32V_m40C; do
  mkdir -p "$work/good/timing/func/$corner" "$work/bad/timing/func/$corner"
  good_path > "$work/good/timing/func/$corner/setup.rpt"
  good_path > "$work/good/timing/func/$corner/hold.rpt"
  good_path > "$work/bad/timing/func/$corner/hold.rpt"
  good_path | grep -v slack > "$work/bad/timing/func/$corner/setup.rpt"
done

if python3 scripts/report_excerpts.py --signoff "$work/good" --run 0 --commit test --out "$work/good.txt" >/dev/null; then
  echo "PASS report_excerpts.py reads a well-formed run"
else
  echo "FAIL report_excerpts.py refused a well-formed run"; status=1
fi
if python3 scripts/report_excerpts.py --signoff "$work/bad" --run 0 --commit test --out "$work/bad.txt" 2>/dev/null; then
  echo "FAIL report_excerpts.py passed a path without a slack line"; status=1
else
  echo "PASS report_excerpts.py rejects a path without a slack line"
fi
if python3 scripts/report_excerpts.py --signoff "$work/none" --run 0 --commit test --out "$work/none.txt" 2>/dev/null; then
  echo "FAIL report_excerpts.py passed a run without reports"; status=1
else
  echo "PASS report_excerpts.py rejects a run without reports"
fi
exit $status
