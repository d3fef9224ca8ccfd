#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# check_grt.sh : top global route free of overflow
# ----------------------------------------------------------------------------

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
log=${1:-$root/build/flow/covey_dbf/logs/ihp-sg13g2/covey_dbf/base/5_1_grt.log}

fail() {
    echo "FAIL $*"
    exit 1
}

[ $# -le 1 ] || fail "give one global route log, not $#"
[ -f "$log" ] && [ -r "$log" ] || fail "cannot read $log"

# ============================================================================
# Last congestion table
# ============================================================================

# Global route runs again after repair, so every table restarts the search
# and only the last one is kept. A line inside a table that is neither a
# layer row nor the rule ends the table unread, and the check fails on it.
summary=$(awk '
    /Max H *\/ *Max V *\/ *Total Overflow/ { tables++; open = 1; total = ""; stray = ""; next }
    open && /^-+[ \t]*$/ { next }
    open && /^Total[ \t]/ { total = $0; open = 0; next }
    open && /^[A-Za-z0-9_]+[ \t]+[0-9]+[ \t]+[0-9]+[ \t]+[0-9.]+%[ \t]+[0-9]+[ \t]*\/[ \t]*[0-9]+[ \t]*\/[ \t]*[0-9]+[ \t]*$/ { next }
    open { stray = $0; open = 0; next }
    /^\[ERROR / && error == "" { error = $0 }
    END {
        print tables + 0
        print total
        print stray
        print error
    }
' "$log") || fail "cannot read $log"

mapfile -t fields <<< "$summary"
tables=${fields[0]}
total=${fields[1]:-}
stray=${fields[2]:-}
error=${fields[3]:-}

[ "$tables" -gt 0 ] || fail "no congestion table in $log"
[ -z "$stray" ] || fail "unread line in the last congestion table of $log: $stray"
[ -n "$total" ] || fail "the last congestion table of $log has no Total row"
echo "$total"

# ============================================================================
# Overflow
# ============================================================================

gap='[[:space:]]+'
space='[[:space:]]*'
row="^Total$gap([0-9]+)$gap([0-9]+)$gap([0-9.]+)%$gap([0-9]+)$space/$space([0-9]+)$space/$space([0-9]+)$space\$"
[[ $total =~ $row ]] || fail "cannot parse the Total row of $log"
overflow=${BASH_REMATCH[6]}
[ "$overflow" -eq 0 ] || fail "global route overflow $overflow in $log"

# An error can stop the stage before its final table, so the table found
# last need not be the one that counts
[ -z "$error" ] || fail "$log holds an error: $error"

echo "PASS global route overflow 0 in $log"
