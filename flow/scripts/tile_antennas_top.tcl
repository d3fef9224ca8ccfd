# ----------------------------------------------------------------------------
# tile_antennas_top.tcl : antenna diodes at the tile boundaries
# ----------------------------------------------------------------------------

# The tile's abstract carries no antenna areas, so a top net that ends on a
# tile input, or a top gate driven from a tile output, can break the antenna
# rule in the merged GDS while check_antennas passes. Each such pin gets a
# diode beside it before global routing, and the placer legalizes them.

set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
if { $diode == "NULL" } {
  utl::error FLW 980 "no sg13g2_antennanp master"
}

proc add_diode { net x y } {
  set block [ord::get_db_block]
  set name tile_antenna_[incr ::tile_antenna_count]
  set inst [odb::dbInst_create $block $::tile_antenna_master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

set ::tile_antenna_master $diode
set ::tile_antenna_count 0

# ============================================================================
# Tile inputs and the gates that tile outputs drive
# ============================================================================

set inputs 0
set loads  0
foreach tile [$block getInsts] {
  if { [[$tile getMaster] getName] != "dbf_tile" } {
    continue
  }
  foreach iterm [$tile getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$iterm isInputSignal] } {
      set box [$iterm getBBox]
      add_diode $net [$box xMin] [$box yMin]
      incr inputs
    } elseif { [$iterm isOutputSignal] } {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if { $inst == $tile || ![$load isInputSignal] || [[$inst getMaster] isBlock] } {
          continue
        }
        set location [$inst getLocation]
        add_diode $net [lindex $location 0] [lindex $location 1]
        incr loads
      }
    }
  }
}
if { $inputs == 0 } {
  utl::error FLW 981 "no tile inputs found"
}
utl::info FLW 982 "tile antenna diodes: $inputs at tile inputs, $loads at gates driven by tiles"

# ============================================================================
# Supplies and legal places
# ============================================================================

global_connect
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
check_placement -verbose
