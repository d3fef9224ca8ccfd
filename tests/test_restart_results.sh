#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# test_restart_results.sh : results generator on good and bad bench logs
# ----------------------------------------------------------------------------
#
# Usage: tests/test_restart_results.sh [OUT]
# OUT is the --out folder of a sign-off bench run with the +test=stops logs.

set -u
cd "$(dirname "$0")/.."

out=${1:-build/restart/so}
work=build/restart/test_results
script=scripts/restart_results.py
rm -rf "$work"
mkdir -p "$work"

failures=0

# Passes when the command exits non-zero and prints the expected text
expect_fail() {
    local name=$1 text=$2
    shift 2
    "$@" > "$work/$name.log" 2>&1
    local status=$?
    if [ $status -ne 0 ] && grep -q "$text" "$work/$name.log"; then
        echo "test_restart_results: $name fails as expected"
    else
        echo "test_restart_results: $name did not fail with \"$text\" (status $status), see $work/$name.log"
        failures=$((failures + 1))
    fi
}

expect_pass() {
    local name=$1 text=$2
    shift 2
    "$@" > "$work/$name.log" 2>&1
    local status=$?
    if [ $status -eq 0 ] && grep -q "$text" "$work/$name.rst"; then
        echo "test_restart_results: $name passes as expected"
    else
        echo "test_restart_results: $name did not pass with \"$text\" (status $status), see $work/$name.log"
        failures=$((failures + 1))
    fi
}

# Copy of the run's bench logs, edited by the caller
logs_copy() {
    mkdir -p "$work/$1/bench"
    cp "$bench"/run.*.log "$work/$1/bench/"
}

# ============================================================================
# Good logs
# ============================================================================

bench=$out/bench
[ -d "$bench" ] || bench=$out/covey_dbf/bench
first="run.test=stops,seed=1.log"
if [ ! -f "$bench/$first" ]; then
    echo "test_restart_results: no $first under $out, run the sign-off bench first"
    exit 1
fi

expect_pass good "Seed 1" \
    python3 "$script" --out "$out" --output "$work/good.rst"
if ! grep -q "gate-level repeat of these runs was not read" "$work/good.rst"; then
    echo "test_restart_results: good.rst does not say that the gate-level repeat was not read"
    failures=$((failures + 1))
fi

# ============================================================================
# Bad logs
# ============================================================================

# Missing log
logs_copy missing
rm "$work/missing/bench/run.test=stops,seed=2.log"
expect_fail missing "missing log" \
    python3 "$script" --out "$work/missing" --output "$work/missing.rst"

# Truncated in the table: no end line, no figure, no finish
logs_copy truncated
log="$work/truncated/bench/$first"
head -n "$(($(grep -n '^STOPS row 3 ' "$log" | cut -d: -f1)))" "$log" > "$log.cut"
mv "$log.cut" "$log"
expect_fail truncated "did not finish" \
    python3 "$script" --out "$work/truncated" --output "$work/truncated.rst"

# Table rows removed
logs_copy no_table
sed -i '/^STOPS row/d' "$work/no_table/bench/$first"
expect_fail no_table "no table" \
    python3 "$script" --out "$work/no_table" --output "$work/no_table.rst"

# One row edited so that it no longer parses
logs_copy edited
sed -i '0,/^STOPS row 2 /s/^STOPS row 2 \(\S*\) \(\S*\) \([0-9]*\)/STOPS row 2 \1 \2 x\3/' "$work/edited/bench/$first"
expect_fail edited "unparsed line" \
    python3 "$script" --out "$work/edited" --output "$work/edited.rst"

# ============================================================================
# Gate-level report
# ============================================================================

# A report without a gatesim section
echo '{"name": "covey_dbf", "verdict": "FAIL", "not_run": [], "checks": {}}' > "$work/no_gatesim.json"
expect_fail no_gatesim "no gatesim section" \
    python3 "$script" --out "$out" --gatesim "$work/no_gatesim.json" --output "$work/no_gatesim.rst"

# A report whose gatesim section lists every seed
python3 - "$work/gatesim.json" <<'EOF'
import json
import sys
items = []
for netlist in ("synth", "final"):
    for seed in (1, 2, 3):
        items.append({"name": f"{netlist}/test=stops,seed={seed}", "status": "pass",
                      "text": "passes from seed1, seed2, seed3, ones"})
report = {"name": "covey_dbf", "verdict": "FAIL", "not_run": [],
          "checks": {"gatesim": {"status": "pass", "items": items}}}
json.dump(report, open(sys.argv[1], "w"))
EOF
expect_pass gatesim "synth" \
    python3 "$script" --out "$out" --gatesim "$work/gatesim.json" --output "$work/gatesim.rst"

if [ $failures -ne 0 ]; then
    echo "test_restart_results: $failures cases did not behave"
    exit 1
fi
echo "test_restart_results: all cases behave"
