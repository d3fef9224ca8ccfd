#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# test_mutant_reset.sh : a proof that the top's mutant "shadow_issued is
# never reset" changes no output of dbf_tile_ctrl
# ----------------------------------------------------------------------------
#
# Usage: tests/test_mutant_reset.sh [--work DIR]
# sign-off's mutant 30 of the top (rtl/dbf_tile_ctrl.v, the register
# shadow_issued without its reset) survives every bench run. Every way out
# of the STOPPED state that reset gives clears the register before any
# output reads it, so no test can catch it. This proves it: the RTL module
# against a copy without that reset line, in the miter of
# tests/formal/tile_ctrl_miter.sv (every input free, rst_n low in the first
# cycle, every register starting at any value), by SymbiYosys with ABC's
# PDR, which proves for all cycles. As a bad input, a copy that also drops
# the clear on the restart from STOPPED must give a counterexample. An
# error, a time-out or an undecided proof fails the test.

set -u
cd "$(dirname "$0")/.."

work=build/checks/test_mutant_reset
while [ $# -gt 0 ]; do
    case "$1" in
        --work) work=$2; shift 2 ;;
        *)      echo "FAIL unknown argument $1"; exit 1 ;;
    esac
done
for tool in sby yosys yosys-abc; do
    command -v $tool >/dev/null || { echo "FAIL $tool is not installed"; exit 1; }
done
rm -rf "$work"
mkdir -p "$work"
work=$(cd "$work" && pwd)
failures=0
rtl=rtl/dbf_tile_ctrl.v

# changed_copy NAME DROP_RESTART: the RTL module renamed, without the reset
# branch's 'shadow_issued <= 1'b0;' and, with DROP_RESTART 1, without the
# one in the STOPPED branch as well; stops unless exactly those lines go
changed_copy() {
    local name=$1 drop_restart=$2
    mkdir -p "$work/$name"
    awk -v drop_restart="$drop_restart" '
        /if \(!rst_n\) begin/ { branch = "reset" }
        /end else if \(state == STOPPED\) begin/ { branch = "stopped" }
        /end else if \(state == STOPPING\) begin/ { branch = "" }
        /shadow_issued <= 1.b0;/ {
            if (branch == "reset" && !reset_done) { reset_done = 1; next }
            if (branch == "stopped" && drop_restart == 1 && !stopped_done) { stopped_done = 1; next }
        }
        { print }
    ' "$rtl" | sed 's/^module dbf_tile_ctrl (/module dbf_tile_ctrl_changed (/' > "$work/$name/changed.v"
    local removed
    removed=$(diff "$rtl" "$work/$name/changed.v" | grep -c "^< .*shadow_issued <= 1'b0;")
    if [ "$removed" -ne $((1 + drop_restart)) ] || ! grep -q "^module dbf_tile_ctrl_changed (" "$work/$name/changed.v"; then
        echo "test_mutant_reset: $name: the copy of $rtl lost $removed lines, not $((1 + drop_restart))"
        return 1
    fi
    cp "$rtl" "$work/$name/rtl.v"
    cp tests/formal/tile_ctrl_miter.sv "$work/$name/miter.sv"
    cat > "$work/$name/proof.sby" <<'SBY'
[options]
mode prove

[engines]
abc pdr

[script]
read_verilog rtl.v
read_verilog changed.v
read_verilog -formal miter.sv
prep -top tile_ctrl_miter
async2sync

[files]
rtl.v
changed.v
miter.sv
SBY
}

# run_proof NAME EXPECTED: EXPECTED is PASS (proved) or FAIL (counterexample)
run_proof() {
    local name=$1 expected=$2
    (cd "$work/$name" && timeout 600 sby -f proof.sby > sby.log 2>&1)
    local status=$?
    local done_line
    done_line=$(grep -o "DONE ([A-Z]*, rc=[0-9]*)" "$work/$name/sby.log" | tail -n 1)
    if [ "$expected" = PASS ] && [ $status -eq 0 ] && [ "$done_line" = "DONE (PASS, rc=0)" ]; then
        echo "test_mutant_reset: $name proved: no output changes"
    elif [ "$expected" = FAIL ] && [ $status -eq 2 ] && [ "$done_line" = "DONE (FAIL, rc=2)" ]; then
        echo "test_mutant_reset: $name gives a counterexample, as expected"
    else
        echo "test_mutant_reset: $name expected $expected, got status $status, '$done_line', see $work/$name/sby.log"
        return 1
    fi
}

changed_copy never_reset 0 && run_proof never_reset PASS || failures=$((failures + 1))
changed_copy never_cleared 1 && run_proof never_cleared FAIL || failures=$((failures + 1))

if [ $failures -ne 0 ]; then
    echo "FAIL test_mutant_reset: $failures cases"
    exit 1
fi
echo "PASS test_mutant_reset"
