# Development script of run 041 (runs/041_view_input_slews.rst); not part of the flow.
# development script: slew at every tile input pin in flat timing
set top_dir $::env(FLAT_TOP); set tile_dir $::env(FLAT_TILE); set corner $::env(FLAT_CORNER)
set mode $::env(SIGNOFF_MODE)
switch -- $corner {
    slow_1p08V_125C  { set role slow; set sram_corner slow_1p08V_125C }
    fast_1p32V_m40C  { set role fast; set sram_corner fast_1p32V_m55C }
}
set cell_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
foreach l [list $cell_lib/sg13g2_stdcell_$corner.lib $sram_lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_corner.lib $sram_lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$sram_corner.lib] { read_liberty $l }
read_verilog $top_dir/layout/final.v
read_verilog $tile_dir/layout/final.v
link_design covey_dbf
proc rp {path {inst ""}} {
  set d [lindex [exec grep -m1 {^\*DIVIDER} $path] 1]; sta::set_path_divider $d
  if {$inst eq ""} {read_spef $path} else {read_spef -path $inst $path}
  sta::set_path_divider /
}
rp $top_dir/parasitics/$corner.spef
foreach t {u_tile0 u_tile1 u_tile2 u_tile3} { rp $tile_dir/parasitics/$corner.spef $t }
set ::SIGNOFF_MODE $mode; set ::SIGNOFF_CORNER $corner; set ::SIGNOFF_ROLE $role
set ::env(SIGNOFF_CORNER) $corner; set ::env(SIGNOFF_ROLE) $role; set ::clock_tree_built 1
source $::env(PROJECT)/flow/sdc/covey_dbf.sdc
foreach c [all_clocks] { if {![$c is_virtual]} { set_propagated_clock $c } }
report_worst_slack -max
foreach t {u_tile0 u_tile1 u_tile2 u_tile3} {
  foreach pin [get_pins $t/*] {
    if {[get_property $pin direction] ne "input"} continue
    set n [get_full_name $pin]
    set smax 0; set smin 1e9
    foreach load [get_pins -quiet -of_objects [get_nets -quiet $n]] {
      if {[get_property $load direction] ne "input" || [get_property $load is_hierarchical]} continue
      set a [get_property $load slew_max]; set b [get_property $load slew_min]
      if {$a > $smax} {set smax $a}; if {$b < $smin} {set smin $b}
    }
    puts "SLEW $n $smax $smin"
  }
}
