#!/bin/bash
# run 058: run 057 again after its first ECO round stopped on the
# checker's '(VIOLATED)' mark in the near-limit antenna step; the release
# build of the near-limit diodes and the views' hold slew, with the steps of
# run 054 (make -k signoff from a clean checkout with an empty build folder
# and each level's release run beside it).
exec bash "$(dirname "$0")/../054/start.sh"
