#!/bin/bash
# run 059: the release build of the tile views' slew tables and the boundary
# comparison's shared budget references, straight from an empty build
# folder without a restart, with the steps of run 054 (make -k signoff from
# a clean checkout and each level's release run beside it).
exec bash "$(dirname "$0")/../054/start.sh"
