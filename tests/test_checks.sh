#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# test_checks.sh : each project check must fail on bad input
# ----------------------------------------------------------------------------
#
# Usage: tests/test_checks.sh [TOP_OUT TILE_OUT]
# TOP_OUT and TILE_OUT hold each level's layout/final.v, as signoff writes them.

set -u
cd "$(dirname "$0")/.."

top=${1:-build/signoff/covey_dbf}
tile=${2:-build/signoff/dbf_tile}
work=build/checks/test_checks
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
