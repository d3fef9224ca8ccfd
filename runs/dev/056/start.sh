#!/bin/bash
# run 056: the release build of the balanced clock trunks (c022b1d's
# settings). The same steps as run 054: make -k signoff from a clean
# checkout with an empty build folder, at the flows' pinned 8 threads, with
# the whole runs' figures recorded, and each level's release run beside it.
# Run from the clean checkout's root; logs go to build/signoff.
exec bash "$(dirname "$0")/../054/start.sh"
