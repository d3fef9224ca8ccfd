#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# boundary_timing.sh : hierarchical against flat timing at the tile pins
# ----------------------------------------------------------------------------
#
# Usage: scripts/boundary_timing.sh [TOP_OUT [TILE_OUT [VIEWS]]] [--out DIR]
# TOP_OUT and TILE_OUT are the folders that signoff wrote for each level,
# VIEWS the folder that holds dbf_tile_slow.lib and dbf_tile_fast.lib.

set -u
cd "$(dirname "$0")/.."
export FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"

top=build/signoff/covey_dbf
tile=build/signoff/dbf_tile
views=build/flow/dbf_tile/results/ihp-sg13g2/dbf_tile/base
out=build/checks/boundary_timing
levels=()

while [ $# -gt 0 ]; do
    case "$1" in
        --out) out=$2; shift 2 ;;
        *)     levels+=("$1"); shift ;;
    esac
done
[ ${#levels[@]} -ge 1 ] && top=${levels[0]}
[ ${#levels[@]} -ge 2 ] && tile=${levels[1]}
[ ${#levels[@]} -ge 3 ] && views=${levels[2]}

mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.status

# ============================================================================
# Sessions
# ============================================================================

# Eight single-threaded sessions, four at a time: the four hierarchical
# ones (under a minute each) first, since each writes the budget references
# that the flat session of its mode and corner then takes (about five
# minutes each).
rm -f "$out"/references_*.txt
started=$SECONDS
names=()
for form in hier flat; do
    for corner in slow_1p08V_125C fast_1p32V_m40C; do
        for mode in func shift; do
            name=${form}_${mode}_${corner}
            (
                BOUNDARY_FORM=$form FLAT_TOP=$top FLAT_TILE=$tile BOUNDARY_VIEWS=$views \
                FLAT_CORNER=$corner SIGNOFF_MODE=$mode \
                BOUNDARY_REFERENCES=$out/references_${mode}_${corner}.txt \
                    timeout 1800 sta -no_splash -exit scripts/boundary_timing.tcl > "$out/$name.log" 2>&1
                echo $? > "$out/$name.status"
            ) &
            names+=("$name")
        done
    done
    wait
done

# ============================================================================
# Results
# ============================================================================

failed=0
for name in "${names[@]}"; do
    log=$out/$name.log
    status=$(cat "$out/$name.status" 2>/dev/null || echo missing)
    grep -E "^boundary_timing:" "$log"
    if [ "$status" != 0 ]; then
        echo "boundary_timing: $name failed with status $status, see $log"
        failed=1
    fi
done
echo "boundary_timing: sessions took $((SECONDS - started)) s"

${PYTHON:-python3} scripts/boundary_compare.py "$out" || failed=1

exit $failed
