#!/bin/bash
# run 064: the top again with the top sum's scale copies moved beside their
# products after global placement, on the tile of runs 061 to 063, with a
# sign-off of both levels on the one build folder. The steps as run from a
# checkout with build/ linked to a folder that held a copy of run 063's
# build (the tile's stages up to date, its GDS that of runs 062 and 063),
# in this order, starting at commit b6e550f. A clean make -k signoff at
# commit 3f66ec7 runs the same steps from an empty folder.
cd "$(dirname "$0")/../../.."
mkdir -p build/signoff

# The top's placement and tree first, to judge the move at the tree stage
# (synthesis and floorplan were up to date and did not run)
make top-grt > build/top_flow_064a.log 2>&1

# The tile: every stage up to date, so nothing runs; its whole run judges
# the GDS that the top merges, and its release run goes beside it
make signoff-tile-run SIGNOFF_FLAGS=--record SIGNOFF_JOBS=4 > build/signoff/tile_whole.make.log 2>&1 &
signoff run --release -j 3 signoff/dbf_tile.toml --out build/signoff/dbf_tile_release \
  > build/signoff/dbf_tile_release.log 2>&1 &

# The top to GDS beside them (a first start in the same second collided
# with the tile's make on the tile's stage sums and was started again).
# The first ECO round stopped on FLW-0935 at b6e550f and at aa5046c; the
# GDS stage ran through at df867d7
make top-gds top-abstract > build/top_flow_064.log 2>&1
git checkout aa5046c
make top-gds top-abstract > build/top_flow_064b.log 2>&1
git checkout df867d7
make top-gds top-abstract > build/top_flow_064c.log 2>&1
wait

# The top's whole and release runs side by side; the first pair, on
# df867d7, was stopped once the slack item asked for the pending setup row
# to be removed (commit 3f66ec7)
git checkout 3f66ec7
signoff run -j 6 --record signoff/covey_dbf.toml > build/signoff/covey_dbf_whole.log 2>&1 &
signoff run --release -j 4 signoff/covey_dbf.toml --out build/signoff/covey_dbf_release \
  > build/signoff/covey_dbf_release.log 2>&1 &

# Own checks: the ones on the flow's outputs once the GDS stage had ended,
# flat timing and the boundary comparison once the whole run had written
# its extraction, the rest once it had ended; then the gating, recovery
# and removal report, the hand-off and the pictures
make -k -j2 check-antenna check-reset check-scan-enable check-abstract check-grt \
  check-final-tile check-final-top > build/checks_early_064.log 2>&1
make check-flat > build/check_flat_064.log 2>&1
make check-boundary > build/check_boundary_064.log 2>&1
wait
make -k -j3 check-reset-netlist check-scan check-tests > build/checks_late_064.log 2>&1
make -k check-timing-report > build/check_timing_report_064.log 2>&1
make handoff > build/handoff_064.log 2>&1
make top-picture > build/top_picture.log 2>&1
make report-excerpts RUN=064 COMMIT=3f66ec7
