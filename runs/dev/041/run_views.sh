#!/bin/bash
# Development script of run 041 (runs/041_view_input_slews.rst); not part of the flow.
# development: tile views at per-port slews, one session a corner and kind
cd /work/main
L3=/var/cache/covey-dbf/l3
EXT=/var/cache/covey-dbf/build/flow/dbf_tile/extraction/parasitics
R=$L3/tile/results/ihp-sg13g2/dbf_tile/base
mkdir -p $L3/views
for corner in slow fast; do
  case $corner in slow) spef=slow_1p08V_125C;; fast) spef=fast_1p32V_m40C;; esac
  for kind in setup hold; do
    rm -f $R/dbf_tile_$corner.lib
    make -j1 --no-print-directory -f /opt/orfs/flow/Makefile DESIGN_CONFIG=/work/main/flow/dbf_tile/config.mk \
      WORK_HOME=$L3/tile FLOW_VARIANT=base run RUN_SCRIPT=$L3/write_views_slews.tcl \
      RUN_LOG_NAME_STEM=views_${corner}_$kind CORNERS=$corner ABSTRACT_SOURCE=6_final \
      VIEWS_INPUT_SLEW=0.8 VIEWS_SPEF=$EXT/$spef.spef VIEWS_SLEW_FILE=$L3/slews_${corner}_$kind.txt > $L3/views_${corner}_$kind.log 2>&1 || exit 1
    sed "1s/^library (\(.*\))/library (\1_$corner)/" $R/dbf_tile_$corner.lib > $L3/views/dbf_tile_${corner}_$kind.lib
  done
done
