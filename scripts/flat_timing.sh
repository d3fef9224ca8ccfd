#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# flat_timing.sh : flat timing in every mode and corner
# ----------------------------------------------------------------------------
#
# Usage: scripts/flat_timing.sh [TOP_OUT [TILE_OUT]] [--out DIR]
# TOP_OUT and TILE_OUT are the folders that signoff wrote for each level.

set -u
cd "$(dirname "$0")/.."
export FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"

top=build/signoff/covey_dbf
tile=build/signoff/dbf_tile
out=build/checks/flat_timing
levels=()

while [ $# -gt 0 ]; do
    case "$1" in
        --out) out=$2; shift 2 ;;
        *)     levels+=("$1"); shift ;;
    esac
done
[ ${#levels[@]} -ge 1 ] && top=${levels[0]}
[ ${#levels[@]} -ge 2 ] && tile=${levels[1]}

mkdir -p "$out"
rm -f "$out"/*.log

# ============================================================================
# Sessions
# ============================================================================

# Four single-threaded sessions at once, one corner and one mode each,
# because a generated clock's latency mixes corners in a shared session
sessions=()
for corner in slow_1p08V_125C fast_1p32V_m40C; do
    for mode in func shift; do
        log=$out/${mode}_${corner}.log
        FLAT_TOP=$top FLAT_TILE=$tile FLAT_CORNER=$corner SIGNOFF_MODE=$mode \
            timeout 3600 sta -no_splash -exit scripts/flat_timing.tcl > "$log" 2>&1 &
        sessions+=("$!:$log")
    done
done

# ============================================================================
# Results
# ============================================================================

failed=0
for session in "${sessions[@]}"; do
    pid=${session%%:*}
    log=${session#*:}
    wait "$pid"
    status=$?
    grep -E "^(FIGURE|CHECK|flat_timing:)" "$log"
    if [ $status -ne 0 ] || ! grep -q "^FLAT PASS" "$log"; then
        echo "flat_timing: $(basename "$log" .log) failed with status $status, see $log"
        failed=1
    fi
done

if [ $failed -ne 0 ]; then
    echo "FLAT FAIL"
    exit 1
fi
echo "FLAT PASS"
