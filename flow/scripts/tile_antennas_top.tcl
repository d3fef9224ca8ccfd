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

# Span of a net's pins, in microns
proc net_span { net } {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [ord::dbu_to_microns [expr { max([lindex $xs end] - [lindex $xs 0], [lindex $ys end] - [lindex $ys 0]) }]]
}

# The element inputs run 25 um from their port buffers and have no room for
# diodes in the column windows, so only theirs are left out when short.
# Every other tile input gets one, since the tile may hold a delay cell at
# the pin (acc_wdata[24] of tile 1 failed the strict deck in run 033 on a
# net under 50 um).
set short_um 50.0
set ::short_um $short_um

# ============================================================================
# Tile inputs and the gates that tile outputs drive
# ============================================================================

set inputs 0
set loads  0
set short  0
foreach tile [$block getInsts] {
  if { [[$tile getMaster] getName] != "dbf_tile" } {
    continue
  }
  foreach iterm [$tile getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK} || [[$iterm getMTerm] getName] == "clk_tile" } {
      continue
    }
    set element [string match elem_* [[$iterm getMTerm] getName]]
    if { $element && [net_span $net] < $short_um } {
      incr short
      continue
    }
    if { [$iterm isInputSignal] } {
      # Just outside the tile edge that holds the pin
      set box [$iterm getBBox]
      set tile_box [$tile getBBox]
      if { [$box xMin] - [$tile_box xMin] < [$tile_box xMax] - [$box xMax] } {
        set x [expr { [$tile_box xMin] - [ord::microns_to_dbu 6.0] }]
      } else {
        set x [expr { [$tile_box xMax] + [ord::microns_to_dbu 3.0] }]
      }
      add_diode $net $x [$box yMin]
      incr inputs
    } elseif { [$iterm isOutputSignal] && [net_span $net] >= $short_um } {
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
utl::info FLW 982 "tile antenna diodes: $inputs at tile inputs, $loads at gates driven by tiles, $short element pins on nets under $short_um um"

# ============================================================================
# Hold cells on the cascade inputs
# ============================================================================

# The cascade inputs carry hold cells from the clock tree stage, strung
# from the port buffers in the west band to the cascade registers. In run
# 033 the strict deck found six of the eight failing gates on such cells
# (near x 53 to 100 um, y 2216 um), which the kit's deck passes because a
# later diode on a higher metal is counted. Each delay cell, buffer or
# register on those paths whose input net spans 50 um or more gets a diode
# beside its input; the short nets between cells of one chain gather too
# little metal to matter. A diode beside every cell (204 in all) left two
# global-route cells beside the cascade port buffers one track over
# capacity after repair_design, which stopped the global route (run 038).
# On run 044's clock tree the 125 diodes that the 50 um rule gave raised
# the global route's overflow in that corner from 62 to about 580 at the
# kit's 0.05 reserve, so they are placed only with TOP_CASCADE_DIODES=1.
# With the band's room of run 047 the rule gives 24 diodes and global
# routing has no overflow at 0.2, and the global-route settings
# (flow/covey_dbf/grt.mk) set it.
set ::casc_hold_diodes 0
proc casc_walk { net depth } {
  if { $depth > 40 } {
    return
  }
  foreach load [$net getITerms] {
    if { ![$load isInputSignal] } {
      continue
    }
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if { [$inst getMaster] == $::tile_antenna_master } {
      continue
    }
    set delay [string match sg13g2_dlygate* $master]
    set long [expr { [net_span $net] >= $::short_um }]
    if { $delay || [string match sg13g2_buf_* $master] } {
      if { $long } {
        set location [$inst getLocation]
        add_diode $net [lindex $location 0] [lindex $location 1]
        incr ::casc_hold_diodes
      }
      set out [[$inst findITerm X] getNet]
      if { $out != "NULL" } {
        casc_walk $out [expr { $depth + 1 }]
      }
    } elseif { $long && [string match sg13g2_*df* $master] } {
      set location [$inst getLocation]
      add_diode $net [lindex $location 0] [lindex $location 1]
      incr ::casc_hold_diodes
    }
  }
}
set casc_ports 0
set casc_diodes [expr { [info exists ::env(TOP_CASCADE_DIODES)] && $::env(TOP_CASCADE_DIODES) == 1 }]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getIoType] != "INPUT" || ![regexp {^casc_(i|q|valid|strobe)} $name] } {
    continue
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    continue
  }
  incr casc_ports
  if { $casc_diodes } {
    casc_walk $net 0
  }
}
if { $casc_ports != 34 } {
  utl::error FLW 983 "expected 34 cascade data inputs, found $casc_ports"
}
utl::info FLW 984 "cascade inputs: $::casc_hold_diodes diodes beside delay cells, buffers and registers on nets of $::short_um um or more"

# ============================================================================
# Supplies and legal places
# ============================================================================

global_connect
# The stage does not pass DETAIL_PLACEMENT_ARGS, and a diode beside a pin
# in the spine can be up to 1,600 sites from the nearest free row
detailed_placement -max_displacement {1700 150}
check_placement -verbose
