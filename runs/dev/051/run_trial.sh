#!/bin/bash
# ----------------------------------------------------------------------------
# run_trial.sh : trials of run 051 (not part of the flow)
# ----------------------------------------------------------------------------
#
# Usage: runs/dev/051/run_trial.sh REPO
# REPO is a copy of the repository whose build/ holds a build folder with
# the top's floorplan and the tile's views (run 050's, copied). It runs the
# top's global placement, placement, clock tree stage, shift-mode hold step
# and global routing as the Makefile's stages do, with the settings of
# flow/covey_dbf/grt.mk, at the configuration's thread count.
set -e
cd "$1"
O="make -j1 --no-print-directory -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/covey_dbf/config.mk WORK_HOME=$PWD/build/flow/covey_dbf FLOW_VARIANT=base"
R=build/flow/covey_dbf/results/ihp-sg13g2/covey_dbf/base
$O do-3_1_place_gp_skip_io
cp $R/3_1_place_gp_skip_io.odb $R/3_2_place_iop.odb
$O do-3_3_place_gp
$O do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
$O do-4_1_cts do-4_cts
rm -f $R/4_2_shift_hold.done
$O run RUN_SCRIPT=$PWD/flow/scripts/shift_hold_top.tcl RUN_LOG_NAME_STEM=4_2_shift_hold
test -f $R/4_2_shift_hold.done
$O TOP_GRT_ADJUSTMENT=0.2 TOP_GRT_ANTENNA_REPAIR=1 TOP_CASCADE_DIODES=1 do-5_1_grt
echo TRIAL DONE
