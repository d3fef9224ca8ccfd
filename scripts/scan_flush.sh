#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# scan_flush.sh : shift-mode flush of the stitched netlists
# ----------------------------------------------------------------------------
#
# Usage: scripts/scan_flush.sh [TOP.v TILE.v] [--top-log LOG] [--tile-log LOG] [--out DIR]
# The chain lengths come from the flow's FLW-0921 lines in each level's
# global placement log.

set -u
cd "$(dirname "$0")/.."

fail() {
    echo "scan_flush: $*" >&2
    echo "SCAN FLUSH FAIL"
    exit 1
}

# ============================================================================
# Arguments
# ============================================================================

top_log=build/flow/covey_dbf/logs/ihp-sg13g2/covey_dbf/base/3_3_place_gp.log
tile_log=build/flow/dbf_tile/logs/ihp-sg13g2/dbf_tile/base/3_3_place_gp.log
out=build/checks/scan_flush
netlists=()

while [ $# -gt 0 ]; do
    case "$1" in
        --top-log)  top_log=$2; shift 2 ;;
        --tile-log) tile_log=$2; shift 2 ;;
        --out)      out=$2; shift 2 ;;
        *)          netlists+=("$1"); shift ;;
    esac
done
[ ${#netlists[@]} -eq 0 ] && netlists=(build/signoff/covey_dbf/layout/final.v build/signoff/dbf_tile/layout/final.v)
[ ${#netlists[@]} -eq 2 ] || fail "give the top and the tile netlist"
top_netlist=${netlists[0]}
tile_netlist=${netlists[1]}

for file in "$top_netlist" "$tile_netlist" "$top_log" "$tile_log"; do
    [ -s "$file" ] || fail "missing input $file"
done
mkdir -p "$out"

# ============================================================================
# Chain lengths
# ============================================================================

tile_length=$(sed -n 's/.*FLW-0921\] scan chain scan_in: \([0-9]*\) flops.*/\1/p' "$tile_log" | tail -1)
[ -n "$tile_length" ] || fail "no tile chain in $tile_log"

plusargs=()
top_flops=0
for chain in 0 1 2 3 4 5 6; do
    line=$(grep "FLW-0921\] scan chain scan_in\[$chain\]:" "$top_log" | tail -1)
    [ -n "$line" ] || fail "no chain $chain in $top_log"
    flops=$(echo "$line" | sed 's/.*: \([0-9]*\) flops.*/\1/')
    top_flops=$((top_flops + flops))
    length=$flops
    case "$line" in
        *"and u_tile"*) length=$((flops + tile_length)) ;;
    esac
    plusargs+=("+length$chain=$length")
done

# Every scan flop of each netlist must sit on a reported chain
count_scan_flops() {
    grep -cE "^ *sg13g2_sdf[a-z0-9_]* " "$1"
}
[ "$(count_scan_flops "$top_netlist")" -eq $top_flops ] \
    || fail "$top_netlist holds $(count_scan_flops "$top_netlist") scan flops, the chains $top_flops"
[ "$(count_scan_flops "$tile_netlist")" -eq $tile_length ] \
    || fail "$tile_netlist holds $(count_scan_flops "$tile_netlist") scan flops, the chain $tile_length"

# ============================================================================
# Clock-to-Q delays
# ============================================================================

# One SDF cell for every flop. Escaped netlist names keep their dots, which
# the SDF writes as \. inside one identifier.
sdf=$out/flops.sdf
flop_names() {
    sed -n 's/^ *\(sg13g2_[a-z0-9_]*df[a-z0-9_]*\) \(\\\?[^ ]*\) .*/\1 \2/p' "$1" \
        | sed 's/ \\/ /; s/\([.[]\)/\\\1/g; s/\]/\\]/g'
}
{
    echo '(DELAYFILE'
    echo '(SDFVERSION "3.0")'
    echo '(DESIGN "covey_dbf")'
    echo '(DIVIDER .)'
    echo '(TIMESCALE 1ns)'
    flop_names "$top_netlist" | while read -r cell name; do
        echo "(CELL (CELLTYPE \"$cell\") (INSTANCE $name) (DELAY (ABSOLUTE (IOPATH (posedge CLK) Q (0.1) (0.1)))))"
    done
    for tile in u_tile0 u_tile1 u_tile2 u_tile3; do
        flop_names "$tile_netlist" | while read -r cell name; do
            echo "(CELL (CELLTYPE \"$cell\") (INSTANCE $tile.$name) (DELAY (ABSOLUTE (IOPATH (posedge CLK) Q (0.1) (0.1)))))"
        done
    done
    echo ')'
} > "$sdf"

# ============================================================================
# Build and run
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

iverilog -g2005 -gspecify -DFUNCTIONAL -s scan_flush_tb \
    -o "$out/scan_flush.vvp" \
    tests/scan_flush_tb.v "$top_netlist" "$tile_netlist" "${models[@]}" \
    > "$out/compile.log" 2>&1 \
    || { tail -20 "$out/compile.log" >&2; fail "compile failed, see $out/compile.log"; }

timeout 3600 vvp -n "$out/scan_flush.vvp" "${plusargs[@]}" "+sdf=$sdf" > "$out/run.log" 2>&1
status=$?
grep "^scan_flush:" "$out/run.log"

verdict=$(grep -E "^SCAN FLUSH (PASS|FAIL)" "$out/run.log" | tail -1)
[ $status -eq 0 ] || fail "simulation ended with status $status, see $out/run.log"
[ -n "$verdict" ] || fail "no verdict in $out/run.log"

echo "$verdict"
case "$verdict" in
    "SCAN FLUSH PASS"*) exit 0 ;;
    *)                  exit 1 ;;
esac
