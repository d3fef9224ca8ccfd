#!/bin/bash
# run 063: the top again with the clock tree's cluster diameter, tile 1's
# synchronizer stage, the tile inputs' gate area and a third func ECO round,
# on the tile of runs 061 and 062, with a sign-off of both levels on the
# one build folder. The steps as run from a clean clone with build/ linked
# to a folder that held a copy of run 062's build/flow (the tile's stages
# up to date, its GDS that of run 062), in this order, starting at commit
# ace87fc. A clean make -k signoff at commit b6af0e7 runs the same steps
# from an empty folder.
cd "$(dirname "$0")/../../.."
mkdir -p build/signoff

# The tile: every stage up to date, so nothing runs; its whole run judges
# the GDS that the top merges, and its release run goes beside it
make tile-gds tile-abstract
make signoff-tile-run SIGNOFF_FLAGS=--record > build/signoff/tile_whole.make.log 2>&1 &
signoff run --release -j 3 signoff/dbf_tile.toml --out build/signoff/dbf_tile_release \
  > build/signoff/dbf_tile_release.log 2>&1 &

# The top from the stages that changed (every stage counts its config.mk,
# so each ran again; synthesis and placement wrote the databases of run
# 061 again). This first build, at commit 26b21bd with two ECO rounds,
# failed setup in its whole run (stopped after its slack item) and was
# timed flat; commit b6af0e7 adds the third round, and the GDS stage ran
# again (the first two rounds repeated). Then the top's whole and release
# runs side by side, once the tile's whole run had ended
make top-gds top-abstract > build/top_flow_063.log 2>&1
wait
git checkout b6af0e7
make top-gds top-abstract > build/top_flow_063b.log 2>&1
signoff run -j 6 --record signoff/covey_dbf.toml > build/signoff/covey_dbf_whole.log 2>&1 &
signoff run --release -j 4 signoff/covey_dbf.toml --out build/signoff/covey_dbf_release \
  > build/signoff/covey_dbf_release.log 2>&1 &
wait

# Own checks, the gating, recovery and removal report, the hand-off
make -k -j3 check-reset check-reset-netlist check-flat check-boundary check-scan check-scan-enable \
  check-abstract check-grt check-antenna check-final-tile check-final-top check-tests
make -k check-timing-report
make handoff
