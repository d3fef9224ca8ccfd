# ----------------------------------------------------------------------------
# pdn_top.tcl : top power grid joining the tiles from TopMetal2
# ----------------------------------------------------------------------------

# Supply nets, tile pins included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Band and spine rails, TopMetal1 straps, and TopMetal2 straps across the
# whole die that also carry the top's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2  -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2  -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

set tile_masters {}
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master getName] == "dbf_tile" } {
    lappend tile_masters [$master getName]
  } elseif { [$master isBlock] } {
    lappend sram_masters [$master getName]
  }
}

# Each tile brings its own grid up to TopMetal1 pins, so the top only
# drops vias from its TopMetal2 straps onto them
define_pdn_grid -name tiles -macro -cells [lsort -unique $tile_masters] \
  -voltage_domains CORE
add_pdn_connect -grid tiles -layers {TopMetal1 TopMetal2}

# Cascade SRAM, as in the tile: Metal5 across its Metal4 supply pins
define_pdn_grid -name sram -macro -cells [lsort -unique $sram_masters] \
  -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 12.0 -offset 3.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
