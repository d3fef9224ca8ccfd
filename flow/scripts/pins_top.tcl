# ----------------------------------------------------------------------------
# pins_top.tcl : top ports by interface, after the tiles are placed
# ----------------------------------------------------------------------------

proc port_names { pattern } {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_name $port]
  }
  return [lsort -dictionary $names]
}

proc microns { dbu } {
  return [ord::dbu_to_microns $dbu]
}

set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set row   [[[lindex [$block getRows] 0] getSite] getHeight]
set band_bottom [expr { [$core yMax] - $::env(TOP_BAND_ROWS) * $row }]

# ============================================================================
# West: elements beside each tile, cascade in the band
# ============================================================================

# Tile t takes elements 4t to 4t+3 (bits 32t to 32t+31), and its pins face
# the span of that tile's own element pins, widened by 20 um each way
# because the top's pins need two tracks apart, so each wire runs almost
# straight in
set named {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "dbf_tile" } {
    lappend named [list [$inst getName] $inst]
  }
}
set tiles {}
foreach entry [lsort -dictionary -index 0 $named] {
  lappend tiles [lindex $entry 1]
}

set index 0
foreach tile $tiles {
  set low  1e12
  set high -1e12
  foreach mterm [[$tile getMaster] getMTerms] {
    if { [string match elem_* [$mterm getName]] } {
      set box  [$mterm getBBox]
      set low  [expr { min($low, [$box yMin]) }]
      set high [expr { max($high, [$box yMax]) }]
    }
  }
  set origin [lindex [$tile getLocation] 1]
  set low    [expr { $low - [ord::microns_to_dbu 20] }]
  set high   [expr { $high + [ord::microns_to_dbu 20] }]
  set names {}
  foreach bus {elem_q elem_i} {
    for {set bit [expr { 32 * $index }]} {$bit < 32 * ($index + 1)} {incr bit} {
      lappend names "$bus\[$bit\]"
    }
  }
  set_io_pin_constraint -region left:[microns [expr { $origin + $low }]]-[microns [expr { $origin + $high }]] \
    -group -order -pin_names $names
  incr index
}

# The cascade pins face the gap under the cascade SRAM, where their capture
# registers are, and not the SRAM's west side, past which every wire would
# have to run in the 9.6 um margin (design review L15)
set sram_bottom [$core yMax]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" && [[$inst getMaster] getName] != "dbf_tile" } {
    set sram_bottom [expr { min($sram_bottom, [[$inst getBBox] yMin]) }]
  }
}
if { $sram_bottom >= [$core yMax] } {
  utl::error FLW 911 "no cascade SRAM found in the band"
}
set_io_pin_constraint -region left:[microns $band_bottom]-[microns $sram_bottom] \
  -group -order -pin_names [concat [port_names casc_q*] [port_names casc_i*] \
    [port_names casc_valid] [port_names casc_strobe] [port_names clk_casc]]

# ============================================================================
# East: beam in the band, clock and reset at mid-height
# ============================================================================

set_io_pin_constraint -region right:[microns $band_bottom]-[microns [$core yMax]] \
  -group -order -pin_names [concat [port_names beam_q*] [port_names beam_i*] \
    [port_names beam_valid] [port_names beam_strobe] [port_names clk_beam]]

set middle [microns [expr { ([$die yMin] + [$die yMax]) / 2 }]]
set_io_pin_constraint -region right:[expr { $middle - 20 }]-[expr { $middle + 20 }] \
  -group -order -pin_names {clk_sample rst_n}

# ============================================================================
# North: AXI4-Lite and its clock, over the middle of the band
# ============================================================================

set width [microns [$die dx]]
set axi_order [port_names clk_cfg]
foreach pattern {axi_aw* axi_w* axi_b* axi_ar* axi_r*} {
  lappend axi_order {*}[port_names $pattern]
}
set_io_pin_constraint -region top:[expr { 0.3 * $width }]-[expr { 0.8 * $width }] \
  -group -order -pin_names $axi_order

# ============================================================================
# South-east: scan, below the spine
# ============================================================================

set spine_west [expr { [microns [$core xMax]] - 110.0 }]
set_io_pin_constraint -region bottom:$spine_west-[microns [$core xMax]] \
  -group -order -pin_names [concat {clk_scan scan_mode scan_en} \
    [port_names scan_in*] [port_names scan_out*]]

place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks

# Fixed, so that the io_placement step leaves them where they are
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
