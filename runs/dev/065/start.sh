#!/bin/bash
# run 065: the release build of the top RTL of 60f4895 with the flow of
# run 064 (commit 01b9dd6), from an empty build folder with the steps of
# run 054: make -k signoff from a clean checkout and each level's release
# run beside it.
exec bash "$(dirname "$0")/../054/start.sh"
