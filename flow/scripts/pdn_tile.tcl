# ----------------------------------------------------------------------------
# pdn_tile.tcl : tile power grid with TopMetal1 supply pins
# ----------------------------------------------------------------------------

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell rails and the TopMetal1 straps that the top joins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2  -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM supplies come up on Metal4 (VDD!, VDDARRAY!, VSS!), upright over the
# whole macro, so Metal5 stripes run across them at a pitch that lands on
# both the periphery and the array pins
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend sram_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name sram -macro -cells [lsort -unique $sram_masters] \
  -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 12.0 -offset 3.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
