#!/bin/bash
# run 052: the tile's release run, once start 1's tile whole run has ended
cd "$(dirname "$0")/../../.."
while [ ! -f build/signoff/dbf_tile.status ]; do sleep 60; done
date; signoff run --release -j 4 signoff/dbf_tile.toml --out build/signoff/dbf_tile_release > build/signoff/dbf_tile_release.log 2>&1
echo "release exit $?" >> build/signoff/dbf_tile_release.log; date >> build/signoff/dbf_tile_release.log
