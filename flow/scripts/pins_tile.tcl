# ----------------------------------------------------------------------------
# pins_tile.tcl : tile ports, elements west and the rest east
# ----------------------------------------------------------------------------

proc port_names { pattern } {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_name $port]
  }
  return [lsort -dictionary $names]
}

set block [ord::get_db_block]
set core  [$block getCoreArea]

# Pins stay below the SRAM row, where the logic that they feed is placed
set sram_height 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set sram_height [expr { max($sram_height, [$master getHeight]) }]
  }
}
set low  [ord::dbu_to_microns [expr { [$core yMin] + [ord::microns_to_dbu 20] }]]
set high [ord::dbu_to_microns [expr { [$core yMax] - $sram_height - [ord::microns_to_dbu 20] }]]

# West edge: the element buses, I over Q
set_io_pin_constraint -region left:$low-$high \
  -group -order -pin_names [concat [port_names elem_q*] [port_names elem_i*]]

# East edge, bottom to top: scan, clock and reset in the middle, the access
# port, then the tile sum
set east_order {}
foreach pattern {scan_* apply acc_op* acc_sel acc_index* acc_half acc_wstrb* \
                 acc_wdata* clk_tile rst_n acc_rdata* sum_q* sum_i*} {
  lappend east_order {*}[port_names $pattern]
}
set_io_pin_constraint -region right:$low-$high -group -order -pin_names $east_order

place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks

# Fixed, so that the io_placement step leaves them where they are
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
