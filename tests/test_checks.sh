#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# test_checks.sh : each project check must fail on bad input
# ----------------------------------------------------------------------------
#
# Usage: tests/test_checks.sh [TOP_OUT TILE_OUT] [--work DIR] [--flat DIR]
# TOP_OUT and TILE_OUT hold each level's layout/final.v, as signoff writes them.
# FLAT holds the flat timing logs of those outputs.

set -u
cd "$(dirname "$0")/.."

top=build/signoff/covey_dbf
tile=build/signoff/dbf_tile
work=build/checks/test_checks
flat=build/checks/flat_timing
levels=()

while [ $# -gt 0 ]; do
    case "$1" in
        --work) work=$2; shift 2 ;;
        --flat) flat=$2; shift 2 ;;
        *)      levels+=("$1"); shift ;;
    esac
done
[ ${#levels[@]} -ge 1 ] && top=${levels[0]}
[ ${#levels[@]} -ge 2 ] && tile=${levels[1]}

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
        echo "test_checks: $name fails as expected"
    else
        echo "test_checks: $name did not fail with \"$text\" (status $status), see $work/$name.log"
        failures=$((failures + 1))
    fi
}

# ============================================================================
# Reset synchronizer output forced to X
# ============================================================================

mkdir -p "$work/rtl_x"
cp rtl/*.v "$work/rtl_x/"
sed -i 's/assign rst_n_out = scan_mode ? rst_n : stage2;/assign rst_n_out = scan_mode ? rst_n : 1'"'"'bx;/' "$work/rtl_x/dbf_reset_sync.v"
if cmp -s rtl/dbf_reset_sync.v "$work/rtl_x/dbf_reset_sync.v"; then
    echo "test_checks: reset_x could not edit dbf_reset_sync.v"
    failures=$((failures + 1))
else
    expect_fail reset_x "RESET XCHECK FAIL" \
        scripts/reset_xcheck.sh --rtl "$work/rtl_x" --out "$work/reset_x"
fi

# ============================================================================
# Flat timing without the top's slow SPEF
# ============================================================================

for level in top tile; do
    source_dir=${!level}
    mkdir -p "$work/no_spef/$level/layout" "$work/no_spef/$level/parasitics"
    cp "$source_dir/layout/final.v" "$work/no_spef/$level/layout/" 2>/dev/null
    cp "$source_dir"/parasitics/*.spef "$work/no_spef/$level/parasitics/" 2>/dev/null
done
rm -f "$work/no_spef/top/parasitics/slow_1p08V_125C.spef"
if [ -s "$work/no_spef/top/layout/final.v" ] && [ -s "$work/no_spef/tile/layout/final.v" ]; then
    expect_fail flat_no_spef "missing SPEF $work/no_spef/top/parasitics/slow_1p08V_125C.spef" \
        scripts/flat_timing.sh "$work/no_spef/top" "$work/no_spef/tile" --out "$work/flat_no_spef"
else
    echo "test_checks: flat_no_spef has no netlists in $top and $tile"
    failures=$((failures + 1))
fi

# ============================================================================
# Flat timing with a late tile clock
# ============================================================================

# Every tile's clk_tile net is given 1000 times its resistance at the slow
# corner, which delays all tile registers by about 2 ns against the top's.
mkdir -p "$work/late_tile"
cp -r "$work/no_spef/top" "$work/no_spef/tile" "$work/late_tile/" 2>/dev/null
cp "$top/parasitics/slow_1p08V_125C.spef" "$work/late_tile/top/parasitics/" 2>/dev/null
spef=$work/late_tile/tile/parasitics/slow_1p08V_125C.spef
clock_net=$(awk '$2 == "clk_tile" && $1 ~ /^\*[0-9]+$/ { print $1; exit }' "$spef" 2>/dev/null)
if [ -n "$clock_net" ]; then
    awk -v net="$clock_net" '
        /^\*D_NET / { inside = ($2 == net) }
        /^\*RES/    { resistances = inside; print; next }
        /^\*END/    { inside = 0; resistances = 0 }
        resistances && NF == 4 { $4 = $4 * 1000 }
        { print }' "$spef" > "$spef.new" && mv "$spef.new" "$spef"
fi
if [ -n "$clock_net" ] && ! cmp -s "$spef" "$tile/parasitics/slow_1p08V_125C.spef"; then
    expect_fail flat_late_tile "clock_insertion_slow_ns .* misses max 4.600" \
        scripts/flat_timing.sh "$work/late_tile/top" "$work/late_tile/tile" --out "$work/flat_late_tile"
    if ! grep -q "clock_skew_slow_ns .* misses max 0.600" "$work/flat_late_tile.log"; then
        echo "test_checks: flat_late_tile did not miss the skew bound, see $work/flat_late_tile.log"
        failures=$((failures + 1))
    fi
else
    echo "test_checks: flat_late_tile could not find clk_tile in $spef"
    failures=$((failures + 1))
fi

# ============================================================================
# Timing checks report on edited inputs
# ============================================================================

# Each case copies the sign-off reports and flat timing logs and spoils one
report_case() {
    local name=$1
    rm -rf "$work/$name"
    mkdir -p "$work/$name/flat"
    for level in top tile; do
        source_dir=${!level}
        mkdir -p "$work/$name/$level"
        cp "$source_dir/report.json" "$work/$name/$level/" 2>/dev/null
        for report in "$source_dir"/timing/*/*/setup.rpt "$source_dir"/timing/*/*/hold.rpt; do
            target=$work/$name/$level/${report#"$source_dir"/}
            mkdir -p "$(dirname "$target")"
            cp "$report" "$target"
        done
    done
    cp "$flat"/*.log "$work/$name/flat/" 2>/dev/null
}

report_run() {
    local name=$1
    python3 scripts/timing_checks_report.py --top "$work/$name/top" --tile "$work/$name/tile" \
        --flat "$work/$name/flat" --out "$work/$name/timing_checks.rst"
}

report_case report_truncated_log
head -n 30 "$work/report_truncated_log/flat/func_slow_1p08V_125C.log" > "$work/cut.log"
mv "$work/cut.log" "$work/report_truncated_log/flat/func_slow_1p08V_125C.log"
expect_fail report_truncated_log "missing section" report_run report_truncated_log

report_case report_unparsed_log
sed -i '0,/^CHECK /s/^CHECK \(.*\)$/CHECK \1 extra/' "$work/report_unparsed_log/flat/shift_fast_1p32V_m40C.log"
expect_fail report_unparsed_log "unparsed line" report_run report_unparsed_log

# rst_n untimed in shift mode must show as a failure with no endpoint
report_case report_rst_n_untimed
sed -i 's/^CHECK shift_slow rst_n recovery [0-9]* .*$/CHECK shift_slow rst_n recovery 0 -/' \
    "$work/report_rst_n_untimed/flat/shift_slow_1p08V_125C.log"
expect_fail report_rst_n_untimed "FAIL shift slow rst_n recovery: zero endpoints" report_run report_rst_n_untimed
if ! grep -qE "^shift +slow +0 +.* FAIL$" "$work/report_rst_n_untimed/timing_checks.rst"; then
    echo "test_checks: report_rst_n_untimed has no failing rst_n row in its document"
    failures=$((failures + 1))
fi

report_case report_no_slack
python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); del report["checks"]["slack"]; json.dump(report, open(sys.argv[1], "w"))' \
    "$work/report_no_slack/top/report.json"
expect_fail report_no_slack "missing section checks.slack.items" report_run report_no_slack

report_case report_truncated_rpt
head -n 20 "$work/report_truncated_rpt/tile/timing/func/slow_1p08V_125C/hold.rpt" > "$work/cut.rpt"
mv "$work/cut.rpt" "$work/report_truncated_rpt/tile/timing/func/slow_1p08V_125C/hold.rpt"
expect_fail report_truncated_rpt "has no slack line" report_run report_truncated_rpt

expect_fail report_missing_flat "cannot read $work/absent" \
    python3 scripts/timing_checks_report.py --top "$top" --tile "$tile" --flat "$work/absent" \
    --out "$work/report_missing_flat.rst"

# ============================================================================
# Scan chain 5 cut at its output
# ============================================================================

mkdir -p "$work/chain_cut"
sed 's/scan_out\[5\]/scan_out_cut/g' "$top/layout/final.v" > "$work/chain_cut/top.v" 2>/dev/null
if [ -s "$work/chain_cut/top.v" ] && ! cmp -s "$top/layout/final.v" "$work/chain_cut/top.v"; then
    expect_fail chain_cut "chain 5 shift" \
        scripts/scan_flush.sh "$work/chain_cut/top.v" "$tile/layout/final.v" --out "$work/chain_cut"
else
    echo "test_checks: chain_cut could not cut scan_out[5] in $top/layout/final.v"
    failures=$((failures + 1))
fi

# ============================================================================
# Missing scan netlist
# ============================================================================

expect_fail scan_missing "missing input" \
    scripts/scan_flush.sh "$work/absent/final.v" "$tile/layout/final.v" --out "$work/scan_missing"

# ============================================================================
# Tile abstract with an east pin on the north edge
# ============================================================================

expect_fail abstract_north 'sum_i\[15\] north' \
    python3 scripts/check_abstract.py --lef tests/cases/abstract_bad_tile.lef

expect_fail abstract_missing "cannot read $work/absent/dbf_tile.lef" \
    python3 scripts/check_abstract.py --lef "$work/absent/dbf_tile.lef"

# ============================================================================
# Top global route with overflow left after repair
# ============================================================================

expect_fail grt_overflow "FAIL global route overflow 59" \
    scripts/check_grt.sh tests/cases/grt_overflow.log

expect_fail grt_missing "cannot read $work/absent/5_1_grt.log" \
    scripts/check_grt.sh "$work/absent/5_1_grt.log"

# ============================================================================
# Strict antenna check of a missing GDS
# ============================================================================

expect_fail antenna_missing "cannot read $work/absent/6_final.gds" \
    scripts/antenna_strict.sh "$work/absent/6_final.gds" dbf_tile --out "$work/antenna_missing"

if [ $failures -ne 0 ]; then
    echo "TEST CHECKS FAIL: $failures"
    exit 1
fi
echo "TEST CHECKS PASS"
