#!/bin/bash
# run 051, start 2: the top's GDS stage again (chain_buffers.tcl changed), the
# top's release run beside its whole run, then the own checks and the hand-off
# As run in run 051 from the clean checkout's root, except that the release
# run's log went to a file outside the checkout there.
cd "$(dirname "$0")/../../.."
date; make top-gds top-abstract || { echo "TOP GDS FAILED"; exit 1; }
date
(signoff run --release -j 4 signoff/covey_dbf.toml --out build/signoff/covey_dbf_release > build/signoff/covey_dbf_release.log 2>&1; echo "release exit $?" >> build/signoff/covey_dbf_release.log; date >> build/signoff/covey_dbf_release.log) &
signoff run -j 6 --record signoff/covey_dbf.toml
echo "top whole run exit $?"; date
make -k -j3 check-reset check-reset-netlist check-flat check-boundary check-scan check-abstract check-grt check-antenna check-final-tile check-final-top check-tests; echo "checks exit $?"
make -k check-timing-report; echo "timing report exit $?"
make handoff; echo "handoff exit $?"
date; wait; echo ALL DONE
