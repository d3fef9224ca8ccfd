#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# test_scan_enable_timing.sh : scan_en check on the placed tile
# ----------------------------------------------------------------------------
#
# Runs flow/scripts/scan_enable_timing.tcl on the tile's global placement
# (make tile-check-gpl) with the committed constraints, which must pass, and
# with scan_en held at 1 in shift mode by case analysis, which must fail.

set -u
cd "$(dirname "$0")/.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
work=build/scan_enable_test
stage=3_3_place_gp
results=build/flow/dbf_tile/results/ihp-sg13g2/dbf_tile/base
rm -rf "$work"
mkdir -p "$work"

if [ ! -f "$results/$stage.odb" ]; then
    echo "test_scan_enable_timing: no $results/$stage.odb, run make tile-check-gpl first"
    exit 1
fi

# Exit status 0 and the marker when the check passes
check() {
    local name=$1 sdc=$2
    make -j1 --no-print-directory -f "$FLOW_HOME/Makefile" \
        DESIGN_CONFIG="$PWD/flow/dbf_tile/config.mk" WORK_HOME="$PWD/build/flow/dbf_tile" \
        FLOW_VARIANT=base run RUN_SCRIPT="$PWD/flow/scripts/scan_enable_timing.tcl" \
        RUN_LOG_NAME_STEM="scan_enable_test_$name" CORNERS=slow \
        SCAN_ENABLE_STAGE=$stage SCAN_ENABLE_SDC="$sdc" > "$work/$name.log" 2>&1
    test -f "$results/$stage.scan_enable"
}

failures=0

if check good "$PWD/flow/sdc/dbf_tile.sdc" && grep -q "0 untimed" "$work/good.log"; then
    echo "test_scan_enable_timing: committed constraints pass: $(grep '^SCAN ENABLE' "$work/good.log")"
else
    echo "test_scan_enable_timing: committed constraints did not pass, see $work/good.log"
    failures=$((failures + 1))
fi

# scan_en held in shift mode, as a case analysis would
{ cat flow/sdc/dbf_tile.sdc; echo 'if {$mode eq "shift"} { set_case_analysis 1 [get_ports scan_en] }'; } \
    > "$work/held.sdc"
if check held "$PWD/$work/held.sdc" || ! grep -q "FLW-0951" "$work/held.log"; then
    echo "test_scan_enable_timing: scan_en held by case analysis did not fail, see $work/held.log"
    failures=$((failures + 1))
else
    echo "test_scan_enable_timing: scan_en held by case analysis fails as expected"
fi

if [ "$failures" -ne 0 ]; then
    echo "test_scan_enable_timing: $failures failures"
    exit 1
fi
echo "test_scan_enable_timing: PASS"
