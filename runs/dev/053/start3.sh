#!/bin/bash
# run 053, start 3: on the top built by start.sh's second build (the GDS
# stage at 233f51e) with the pending rows for the top's slack and
# electrical items removed, since that build's whole run (stopped once it
# had judged them) passed both items and failed only on those rows: the
# top's whole run with its release run beside it, then the own checks,
# the timing-checks report and the hand-off, as the signoff target runs
# them. Run from the clean checkout's root; logs go to build/signoff.
cd "$(dirname "$0")/../../.."
mkdir -p build/signoff
date; make top-gds top-abstract || { echo "TOP GDS FAILED"; exit 1; }
date
(signoff run --release -j 4 signoff/covey_dbf.toml --out build/signoff/covey_dbf_release > build/signoff/covey_dbf_release.log 2>&1; echo "release exit $?" >> build/signoff/covey_dbf_release.log; date >> build/signoff/covey_dbf_release.log) &
signoff run -j 6 --record signoff/covey_dbf.toml
echo "top whole run exit $?"; date
make -k -j3 check-reset check-reset-netlist check-flat check-boundary check-scan check-abstract check-grt check-antenna check-final-tile check-final-top check-tests; echo "checks exit $?"
make -k check-timing-report; echo "timing report exit $?"
make handoff; echo "handoff exit $?"
date; wait; echo ALL DONE
