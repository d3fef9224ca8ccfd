#!/bin/bash
# ----------------------------------------------------------------------------
# run_trial.sh : trial of run 050 (not part of the flow)
# ----------------------------------------------------------------------------
#
# Usage, from a copy of the repository whose build/flow/covey_dbf holds run
# 050's objects and the results of synthesis and floorplan, and whose
# build/flow/dbf_tile is run 050's tile:
#   echo 'source [file join [file dirname [info script]] capture_regs_top.tcl]' \
#     >> flow/scripts/clock_root_top.tcl
#   cp runs/dev/050/capture_regs_top.tcl flow/scripts/
#   runs/dev/050/run_trial.sh
# It runs the top's placement and clock tree stages as the Makefile does,
# without the shift-mode hold step after the tree.
set -e
O="make -j1 --no-print-directory -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/covey_dbf/config.mk WORK_HOME=$PWD/build/flow/covey_dbf FLOW_VARIANT=base"
R=build/flow/covey_dbf/results/ihp-sg13g2/covey_dbf/base
$O do-3_1_place_gp_skip_io
cp $R/3_1_place_gp_skip_io.odb $R/3_2_place_iop.odb
$O do-3_3_place_gp
$O do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
$O do-4_1_cts do-4_cts
