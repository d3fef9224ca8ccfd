#!/bin/bash
# run 054: the release build. make -k signoff from a clean checkout with an
# empty build folder, at the flows' pinned 8 threads, with the whole runs'
# figures recorded (SIGNOFF_FLAGS=--record); beside it each level's release
# run, the tile's once its whole run has ended, the top's once its GDS stage
# and the tile's whole run have ended (as the top's whole run starts).
# Run from the clean checkout's root; logs go to build/signoff.
cd "$(dirname "$0")/../../.."
mkdir -p build/signoff
(
  while [ ! -f build/signoff/dbf_tile.status ]; do sleep 60; done
  date; signoff run --release -j 3 signoff/dbf_tile.toml --out build/signoff/dbf_tile_release \
    > build/signoff/dbf_tile_release.log 2>&1
  echo "release exit $?" >> build/signoff/dbf_tile_release.log; date >> build/signoff/dbf_tile_release.log
) &
(
  while [ ! -f build/signoff/dbf_tile.status ] || [ ! -f build/flow/covey_dbf/stamps/gds.done ]; do sleep 60; done
  date; signoff run --release -j 4 signoff/covey_dbf.toml --out build/signoff/covey_dbf_release \
    > build/signoff/covey_dbf_release.log 2>&1
  echo "release exit $?" >> build/signoff/covey_dbf_release.log; date >> build/signoff/covey_dbf_release.log
) &
date; make -k signoff SIGNOFF_FLAGS=--record; echo "make signoff exit $?"; date
wait; echo ALL DONE
