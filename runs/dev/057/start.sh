#!/bin/bash
# run 057: the release build of the near-limit antenna diodes at the top and
# the tile views' hold at the fastest edge (commits 75ccd8a and 758a3b0),
# on the balanced clock trunks. The same steps as run 054: make -k signoff
# from a clean checkout with an empty build folder, at the flows' pinned 8
# threads, with the whole runs' figures recorded, and each level's release
# run beside it. Run from the clean checkout's root; logs go to build/signoff.
exec bash "$(dirname "$0")/../054/start.sh"
