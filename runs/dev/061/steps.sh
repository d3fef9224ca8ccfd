#!/bin/bash
# run 061: both levels again after the sequencer and restart-load mends and
# the shift-mode timing of scan_en, from an empty build folder. The steps
# of make -k signoff, run by hand in this order from a clean clone with
# build/ linked to an empty folder: the tile at commit e4a9b55 (its sources
# and constraints are those of the final commit; only rtl/dbf_tile_ctrl.v,
# which tile synthesis reads and drops, changed after it, and the stages
# after canonicalization kept their content hashes), then the top at the
# final commit, each level's whole and release runs, the own checks and the
# hand-off. A clean make -k signoff at the final commit runs the same steps.
cd "$(dirname "$0")/../../.."
mkdir -p build/signoff

# Tile to GDS and views, its whole run, then its release run beside the top
make tile-gds tile-abstract
make signoff-tile-run SIGNOFF_FLAGS=--record
signoff run --release -j 3 signoff/dbf_tile.toml --out build/signoff/dbf_tile_release \
  > build/signoff/dbf_tile_release.log 2>&1 &

# Top to GDS and views, its whole run (which judges the tiles by the tile's
# whole run above) and its release run
make top-gds top-abstract
signoff run -j 6 --record signoff/covey_dbf.toml
signoff run --release -j 4 signoff/covey_dbf.toml --out build/signoff/covey_dbf_release \
  > build/signoff/covey_dbf_release.log 2>&1 &

# Own checks, the gating, recovery and removal report, the hand-off
make -k -j3 check-reset check-reset-netlist check-flat check-boundary check-scan check-scan-enable \
  check-abstract check-grt check-antenna check-final-tile check-final-top check-tests
make -k check-timing-report
make handoff
wait
