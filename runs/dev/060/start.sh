#!/bin/bash
# run 060: the release build of the views timed at the tile pins' own data
# and clock slews, with the clock trunk stages that run 059's flat skew
# asked for, from an empty build folder with the steps of run 054 (make -k
# signoff from a clean checkout and each level's release run beside it).
exec bash "$(dirname "$0")/../054/start.sh"
