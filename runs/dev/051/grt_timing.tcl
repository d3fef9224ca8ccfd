# ----------------------------------------------------------------------------
# grt_timing.tcl : scratch timing session of run 051 (not part of the flow)
# ----------------------------------------------------------------------------
#
# Usage: ODB=... SDC=... PAR=-global_routing TILE_LIB=<dir of dbf_tile_*.lib>
#        openroad -no_init -exit grt_timing.tcl
# Reads a top database with the stage's own constraints at the slow and fast
# corners on the flow's parasitics estimate and prints the worst endpoints
# of each group, the worst path through the cascade SRAM's outputs and the
# clock arrival at the SRAM and two capture registers. Its figures compare
# databases; they are not sign-off figures.

define_corners slow fast
foreach c {slow fast} t {slow_1p08V_125C fast_1p32V_m40C} s {slow_1p08V_125C fast_1p32V_m55C} {
  read_liberty -corner $c $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_${t}.lib
  read_liberty -corner $c $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_${s}.lib
  read_liberty -corner $c $::env(TILE_LIB)/dbf_tile_${c}.lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics $::env(PAR)
foreach c {slow fast} {
  report_checks -corner $c -path_delay max -group_path_count 3 -format end
  report_checks -corner $c -path_delay min -group_path_count 3 -format end
}
report_checks -corner slow -path_delay max -group_path_count 1 -digits 3 -fields {fanout cap} \
  -through [get_pins -of_objects [get_cells u_casc.u_buffer.u_macro] -filter "direction==output"]
foreach p {u_casc.u_buffer.u_macro/B_CLK {u_casc.word_cr[0]$_DFF_PN0_/CLK} {u_casc.word_cr[31]$_DFF_PN0_/CLK}} {
  puts "$p [get_property [get_pins $p] arrival_max_rise]"
}
