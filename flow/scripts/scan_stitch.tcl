# ----------------------------------------------------------------------------
# scan_stitch.tcl : scan enable and chains by clock domain and placement
# ----------------------------------------------------------------------------

proc port_net { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 920 "port $name is missing"
  }
  return [$bterm getNet]
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# Steps past port buffers to the net that the logic reads
proc follow_buffers { net } {
  while { [llength [$net getITerms]] == 1 } {
    set inst [[lindex [$net getITerms] 0] getInst]
    if { ![string match sg13g2_buf_* [[$inst getMaster] getName]] } {
      break
    }
    set net [[$inst findITerm X] getNet]
  }
  return $net
}

proc is_tie { inst } {
  return [string match *tie* [[$inst getMaster] getName]]
}

# Removes the tie cells and port buffers that fed a pin before it was moved
proc remove_dead_drivers { net } {
  while { $net != "NULL" && [llength [$net getBTerms]] == 0 } {
    set driver [driver_of $net]
    if { $driver == "NULL" || [llength [$net getITerms]] > 1 } {
      return
    }
    set inst [$driver getInst]
    set next "NULL"
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

proc move_pin { iterm net } {
  set old [$iterm getNet]
  if { $old != "NULL" } {
    $iterm disconnect
    remove_dead_drivers $old
  }
  $iterm connect $net
}

# Chain of a flop, from the first clock source named in SCAN_CHAINS that its
# clock passes on the way up. Buffers are crossed on their input, gates on
# CLK and muxes on their functional input A0.
proc chain_of { inst sources } {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net != "NULL"} {incr depth} {
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      break
    }
    set source [$driver getInst]
    foreach {pattern chain} $sources {
      if { [string match $pattern [$source getName]] } {
        return $chain
      }
    }
    set next "NULL"
    foreach pin {CLK A0 A} {
      set iterm [$source findITerm $pin]
      if { $iterm != "NULL" } {
        set next $iterm
        break
      }
    }
    set net [expr { $next == "NULL" ? "NULL" : [$next getNet] }]
  }
  utl::error FLW 922 "no scan chain for the clock of [$inst getName]"
}

set block [ord::get_db_block]

# ============================================================================
# Scan enable
# ============================================================================

# Every scan flop follows scan_en, and so does every inferred clock gate
# (its SCE was tied low in synthesis), so that the gates are open while the
# chains shift. Gates whose SCE the RTL drives keep it.
set enable [port_net scan_en]
set flops {}
set gates 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master findMTerm SCD] != "NULL" } {
    lappend flops $inst
    move_pin [$inst findITerm SCE] $enable
  } elseif { [$master findMTerm GCLK] != "NULL" && [$master findMTerm SCE] != "NULL" } {
    set sce [$inst findITerm SCE]
    set net [$sce getNet]
    if { $net == "NULL" || ([driver_of $net] != "NULL" && [is_tie [[driver_of $net] getInst]]) } {
      move_pin $sce $enable
      incr gates
    }
  }
}

# ============================================================================
# Chain membership
# ============================================================================

# One chain on scan_in and scan_out, or, where SCAN_CHAINS names clock
# sources, one chain for each on scan_in[k] and scan_out[k]
set sources [expr { [info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) : "" }]
set members [dict create]
foreach inst $flops {
  set chain [expr { $sources == "" ? "" : [chain_of $inst $sources] }]
  dict lappend members $chain $inst
}

# ============================================================================
# Order and stitch
# ============================================================================

# Bands of four rows, walked in a serpentine that starts at the end nearest
# the chain's scan_in pin, so that each hop is short. A synchronizer's
# second stage follows its first, so the first stage drives no other flop.
set band [expr { 4 * [[[lindex [$block getRows] 0] getSite] getHeight] }]

proc placement_order { insts band start } {
  lassign $start start_x start_y
  set rows [dict create]
  set xs {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    dict lappend rows [expr { $y / $band }] [list $x [$inst getName] $inst]
    lappend xs $x
  }
  set visit [lsort -integer [dict keys $rows]]
  if { abs($start_y - [lindex $visit 0] * $band) > abs($start_y - [lindex $visit end] * $band) } {
    set visit [lreverse $visit]
  }
  set xs [lsort -integer $xs]
  set eastward [expr { abs($start_x - [lindex $xs 0]) <= abs($start_x - [lindex $xs end]) }]

  set sorted {}
  foreach row $visit {
    set entries [lsort -integer -index 0 [lsort -dictionary -index 1 [dict get $rows $row]]]
    if { !$eastward } {
      set entries [lreverse $entries]
    }
    foreach entry $entries {
      lappend sorted [lindex $entry 2]
    }
    set eastward [expr { !$eastward }]
  }

  # Second stages are taken out of the walk and put back behind their first
  set followers [dict create]
  foreach inst $sorted {
    if { [string match *stage1* [$inst getName]] } {
      foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        set next [$iterm getInst]
        if { [$iterm isInputSignal] && $next != $inst && [lsearch -exact $insts $next] >= 0 } {
          dict lappend followers $inst $next
        }
      }
    }
  }
  set moved [lsort -unique [concat {*}[dict values $followers]]]

  set ordered {}
  foreach inst $sorted {
    if { [lsearch -exact $moved $inst] >= 0 } {
      continue
    }
    lappend ordered $inst
    if { [dict exists $followers $inst] } {
      lappend ordered {*}[lsort -unique [dict get $followers $inst]]
    }
  }
  if { [llength $ordered] != [llength $sorted] } {
    utl::error FLW 924 "scan order lost flops around a synchronizer"
  }
  return $ordered
}

dict for {chain insts} $members {
  set suffix [expr { $chain == "" ? "" : "\[$chain\]" }]
  set pin [[lindex [[$block findBTerm scan_in$suffix] getBPins] 0] getBBox]
  set ordered [placement_order $insts $band [list [$pin xMin] [$pin yMin]]]

  # A chain that feeds a tile enters it after the top's own flops
  set tile_input "NULL"
  set previous [follow_buffers [port_net scan_in$suffix]]
  foreach iterm [$previous getITerms] {
    if { [[[$iterm getInst] getMaster] getName] == "dbf_tile" } {
      set tile_input $iterm
    }
  }

  foreach inst $ordered {
    move_pin [$inst findITerm SCD] $previous
    set previous [[$inst findITerm Q] getNet]
  }

  if { $tile_input != "NULL" } {
    move_pin $tile_input $previous
  } else {
    set out [$block findBTerm scan_out$suffix]
    set old [$out getNet]
    $out disconnect
    remove_dead_drivers $old

    # The last flop also drives logic, so the port gets a buffer of its own,
    # placed at the pin and legalized with the rest
    set name [expr { $chain == "" ? "scan_out" : "scan_out_$chain" }]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] ${name}_buffer]
    set port_net [odb::dbNet_create $block ${name}_port]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $port_net
    $out connect $port_net
    set box [[lindex [$out getBPins] 0] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
  }
  utl::info FLW 921 "scan chain scan_in$suffix: [llength $ordered] flops\
    [expr { $tile_input == "NULL" ? "" : "and [[$tile_input getInst] getName]" }]"
}
utl::info FLW 923 "[llength $flops] scan flops, $gates clock gates on scan_en"

# Port buffers from global placement join the supply nets here, ahead of
# the placed-design checks
global_connect
