#!/bin/bash
# run 053: the tile's whole run at this commit, then its release run, beside
# the top's GDS stage (start.sh); the tile's stages are not built again
cd "$(dirname "$0")/../../.."
mkdir -p build/signoff
date; signoff run -j 4 --record signoff/dbf_tile.toml; rc=$?; echo $rc > build/signoff/dbf_tile.status; echo "tile whole run exit $rc"; date
signoff run --release -j 4 signoff/dbf_tile.toml --out build/signoff/dbf_tile_release > build/signoff/dbf_tile_release.log 2>&1
echo "release exit $?" >> build/signoff/dbf_tile_release.log; date >> build/signoff/dbf_tile_release.log
