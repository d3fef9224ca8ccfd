#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# test_handoff.sh : hand-off script on complete and broken input trees
# ----------------------------------------------------------------------------

set -u
cd "$(dirname "$0")/.."

script=scripts/handoff.sh
work=$(mktemp -d /tmp/test_handoff.XXXXXX)
[ -n "${KEEP:-}" ] || trap 'rm -rf "$work"' EXIT

failures=0

report() {
    echo "test_handoff: $*"
}

# ============================================================================
# Fake input tree
# ============================================================================

# Small stand-ins with the names and places of the real inputs
make_tree() {
    local tree=$1 level base run mode corner
    for level in dbf_tile covey_dbf; do
        base=$tree/flow/$level/results/ihp-sg13g2/$level/base
        run=$tree/signoff/$level
        mkdir -p "$base" "$run/parasitics" "$tree/project/flow/sdc"
        echo "gds $level"         > "$base/6_final.gds"
        echo "module $level; endmodule // synth" > "$base/1_2_yosys.v"
        echo "module $level; endmodule // final" > "$base/6_final.v"
        echo "MACRO $level"       > "$base/$level.lef"
        for corner in slow typ fast; do
            echo "library (${level}_$corner) { }" > "$base/${level}_$corner.lib"
        done
        echo "set mode func"      > "$tree/project/flow/sdc/$level.sdc"
        for mode in func shift; do
            for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do
                mkdir -p "$run/timing/$mode/$corner"
                echo "# $level $mode $corner" > "$run/timing/$mode/$corner/effective.sdc"
            done
        done
        for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do
            echo "*SPEF $level $corner" > "$run/parasitics/$corner.spef"
        done
    done
    mkdir -p "$tree/project/doc"
    echo "Restart results" > "$tree/project/doc/restart_results.rst"
    echo "Timing checks"   > "$tree/project/doc/timing_checks.rst"

    # The tile's report lists its GDS as read, the top's a stale tile GDS
    python3 - "$tree" <<'EOF'
import hashlib
import json
import sys

tree = sys.argv[1]


def digest(path):
    return hashlib.sha256(open(f"{tree}/{path}", "rb").read()).hexdigest()


tile_gds = "flow/dbf_tile/results/ihp-sg13g2/dbf_tile/base/6_final.gds"
for level, verdict in (("dbf_tile", "PASS"), ("covey_dbf", "FAIL")):
    inputs = {"build/" + tile_gds: digest(tile_gds) if level == "dbf_tile" else "0" * 64,
              f"flow/sdc/{level}.sdc": digest(f"project/flow/sdc/{level}.sdc")}
    checks = {"lock": {"status": "pass", "items": [{"name": "files", "status": "pass"}]},
              "slack": {"status": "fail" if verdict == "FAIL" else "pass",
                        "items": [{"name": "func/slow/setup",
                                   "status": "fail" if verdict == "FAIL" else "pass"}]}}
    report = {"version": "1.6d", "name": level, "top": level, "verdict": verdict,
              "release": False, "not_run": [], "inputs": inputs, "checks": checks,
              "figures": {"setup_slack_ns": -0.259646 if verdict == "FAIL" else 0.005,
                          "period_ns": 7.407}}
    json.dump(report, open(f"{tree}/signoff/{level}/report.json", "w"), indent=1)
EOF
}

# Runs the script on a tree into OUT, with its log beside the tree
run_on() {
    local tree=$1 output=$2
    bash "$script" --flow "$tree/flow" --signoff "$tree/signoff" \
        --project "$tree/project" --out "$output" > "$tree.log" 2>&1
}

# ============================================================================
# Complete tree
# ============================================================================

good=$work/good
make_tree "$good"
out=$work/out/handoff

if run_on "$good" "$out"; then
    report "complete tree passes"
else
    report "complete tree failed, see below"
    cat "$good.log"
    failures=$((failures + 1))
fi

if [ -d "$out" ]; then
    files=$(ls "$out" | wc -l)
    [ "$files" -eq 34 ] || { report "34 files expected, $files written"; failures=$((failures + 1)); }

    if (cd "$out" && sha256sum --quiet -c MANIFEST.sha256); then
        report "MANIFEST.sha256 checks"
    else
        report "MANIFEST.sha256 does not check"
        failures=$((failures + 1))
    fi

    # Every file is in both manifests
    for file in "$out"/*; do
        name=$(basename "$file")
        [ "$name" = MANIFEST.sha256 ] && continue
        grep -q "  $name\$" "$out/MANIFEST.sha256" || { report "$name not in MANIFEST.sha256"; failures=$((failures + 1)); }
    done
    for file in "$out"/*; do
        name=$(basename "$file")
        grep -q "^$name " "$out/MANIFEST.txt" || { report "$name not in MANIFEST.txt"; failures=$((failures + 1)); }
    done
    [ "$(wc -l < "$out/MANIFEST.sha256")" -eq 33 ] || { report "MANIFEST.sha256 does not have 33 lines"; failures=$((failures + 1)); }

    # Copies are the inputs themselves
    cmp -s "$out/covey_dbf_shift_slow_1p08V_125C.sdc" "$good/signoff/covey_dbf/timing/shift/slow_1p08V_125C/effective.sdc" \
        || { report "effective SDC of shift is not the slow corner's"; failures=$((failures + 1)); }
    cmp -s "$out/dbf_tile_synth.v" "$good/flow/dbf_tile/results/ihp-sg13g2/dbf_tile/base/1_2_yosys.v" \
        || { report "dbf_tile_synth.v is not 1_2_yosys.v"; failures=$((failures + 1)); }

    # Verdicts and sign-off inputs
    head -n 1 "$out/covey_dbf_signoff.txt" | grep -qx "SIGNOFF FAIL" \
        || { report "covey_dbf_signoff.txt does not start with SIGNOFF FAIL"; failures=$((failures + 1)); }
    head -n 1 "$out/dbf_tile_signoff.txt" | grep -qx "SIGNOFF PASS" \
        || { report "dbf_tile_signoff.txt does not start with SIGNOFF PASS"; failures=$((failures + 1)); }
    grep -q "fail: func/slow/setup" "$out/covey_dbf_signoff.txt" \
        || { report "failing item not listed in covey_dbf_signoff.txt"; failures=$((failures + 1)); }
    grep -q "setup_slack_ns *-0.259646" "$out/covey_dbf_signoff.txt" \
        || { report "figure setup_slack_ns not in covey_dbf_signoff.txt"; failures=$((failures + 1)); }
    grep "^dbf_tile.gds " "$out/MANIFEST.txt" | grep -q "read by dbf_tile, differs from covey_dbf" \
        || { report "MANIFEST.txt does not trace dbf_tile.gds to both runs"; failures=$((failures + 1)); }
fi

leftovers=$(find "$work/out" -mindepth 1 -maxdepth 1 -name '.*' | wc -l)
[ "$leftovers" -eq 0 ] || { report "temporary folders left in $work/out"; failures=$((failures + 1)); }

# ============================================================================
# Broken trees
# ============================================================================

# The script must fail, name the file and leave the earlier folder as it was
expect_fail() {
    local name=$1 text=$2 tree=$work/$1
    before=$(cd "$out" && sha256sum MANIFEST.sha256)
    if run_on "$tree" "$out"; then
        report "$name passed, failure expected"
        failures=$((failures + 1))
    elif ! grep -q "$text" "$tree.log"; then
        report "$name failed without naming \"$text\":"
        cat "$tree.log"
        failures=$((failures + 1))
    elif [ "$(cd "$out" && sha256sum MANIFEST.sha256)" != "$before" ] \
        || [ "$(find "$work/out" -mindepth 1 -maxdepth 1 -name '.*' | wc -l)" -ne 0 ]; then
        report "$name changed the earlier folder or left a temporary one"
        failures=$((failures + 1))
    else
        report "$name fails as expected"
    fi
}

make_tree "$work/missing_spef"
rm "$work/missing_spef/signoff/dbf_tile/parasitics/typ_1p20V_25C.spef"
expect_fail missing_spef "missing .*signoff/dbf_tile/parasitics/typ_1p20V_25C.spef"

make_tree "$work/missing_effective"
rm "$work/missing_effective/signoff/covey_dbf/timing/shift/slow_1p08V_125C/effective.sdc"
expect_fail missing_effective "missing .*covey_dbf/timing/shift/slow_1p08V_125C/effective.sdc"

make_tree "$work/empty_lib"
: > "$work/empty_lib/flow/dbf_tile/results/ihp-sg13g2/dbf_tile/base/dbf_tile_fast.lib"
expect_fail empty_lib "empty .*dbf_tile_fast.lib"

make_tree "$work/missing_doc"
rm "$work/missing_doc/project/doc/timing_checks.rst"
expect_fail missing_doc "missing .*doc/timing_checks.rst"

make_tree "$work/no_checks"
python3 -c "
import json, sys
path = sys.argv[1]
report = json.load(open(path))
del report['checks']
json.dump(report, open(path, 'w'))
" "$work/no_checks/signoff/covey_dbf/report.json"
expect_fail no_checks "covey_dbf/report.json has no checks section"

if [ $failures -ne 0 ]; then
    report "$failures cases did not behave"
    exit 1
fi
report "all cases behave"
