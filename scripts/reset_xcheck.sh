#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# reset_xcheck.sh : four-state reset simulation of covey_dbf
# ----------------------------------------------------------------------------
#
# Usage: scripts/reset_xcheck.sh [--rtl DIR | --netlist TOP.v TILE.v] [--out DIR]

set -u
cd "$(dirname "$0")/.."

fail() {
    echo "reset_xcheck: $*" >&2
    echo "RESET XCHECK FAIL"
    exit 1
}

# ============================================================================
# Arguments
# ============================================================================

rtl_dir=rtl
netlists=()
out=build/checks/reset_xcheck

while [ $# -gt 0 ]; do
    case "$1" in
        --rtl)     rtl_dir=$2; shift 2 ;;
        --netlist) netlists=("$2" "$3"); shift 3 ;;
        --out)     out=$2; shift 2 ;;
        *)         fail "unknown argument $1" ;;
    esac
done

# ============================================================================
# Sources
# ============================================================================

cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(
    "$cells/sg13g2_stdcell.v"
    "$cells/sg13g2_udp.v"
    "$srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
    "$srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
    "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)

if [ ${#netlists[@]} -gt 0 ]; then
    design=("${netlists[@]}")
else
    design=("$rtl_dir"/*.v)
fi

for file in "${design[@]}" "${models[@]}" tests/reset_xcheck_tb.v; do
    [ -r "$file" ] || fail "cannot read $file"
done

# ============================================================================
# Build and run
# ============================================================================

mkdir -p "$out"

# Specify blocks must stay on, because the kit's flops read their inputs
# through the delayed_* nets that only $setuphold drives
iverilog -g2005 -gspecify -DFUNCTIONAL -s reset_xcheck_tb \
    -o "$out/reset_xcheck.vvp" \
    tests/reset_xcheck_tb.v "${design[@]}" "${models[@]}" \
    > "$out/compile.log" 2>&1 \
    || { tail -20 "$out/compile.log" >&2; fail "compile failed, see $out/compile.log"; }

timeout 1800 vvp -n "$out/reset_xcheck.vvp" > "$out/run.log" 2>&1
status=$?
grep "^reset_xcheck:" "$out/run.log"

verdict=$(grep -E "^RESET XCHECK (PASS|FAIL)" "$out/run.log" | tail -1)
[ $status -eq 0 ] || fail "simulation ended with status $status, see $out/run.log"
[ -n "$verdict" ] || fail "no verdict in $out/run.log"

echo "$verdict"
case "$verdict" in
    "RESET XCHECK PASS"*) exit 0 ;;
    *)                    exit 1 ;;
esac
