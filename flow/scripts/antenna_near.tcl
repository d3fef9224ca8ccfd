# ----------------------------------------------------------------------------
# antenna_near.tcl : diodes at gate pins near the antenna limit
# ----------------------------------------------------------------------------

# OpenROAD's checker and the kit's deck measure a net's metal a little
# differently. The strict deck found the D input of u_sum.p23_i[2] at a
# cumulative ratio of 200.86 against 200 in run 055, where check_antennas
# read 199.91 on Metal4 (run 054: 200.9 against 199.95), so the flow's
# antenna repair, which acts only on the checker's violations, left the net
# without a diode. Every gate pin whose partial or cumulative ratio on a
# layer without diffusion credit reaches ECO_ANTENNA_NEAR of the rule gets a
# diode beside it. At 0.9 that is 11 pins of run 055's routed top, against a
# difference between the two readings of about 0.5 %.
# Clock nets are left out: a diode there is a load that the balanced tree
# did not see, and the highest clock pin of run 055 read 0.91 of the rule.

# {net pin ratio layer} of each gate pin at or above the fraction of its
# rule, from the checker's verbose report of the whole block
proc antenna_near_pins { fraction report } {
  check_antennas -verbose -report_file $report
  return [antenna_near_read $fraction $report]
}

# The same from a report already written; a line that it cannot read, a
# ratio without its rule or a report without any pin stops the session
proc antenna_near_read { fraction report } {
  if { ![file readable $report] } {
    utl::error FLW 701 "cannot read antenna report $report"
  }
  set source [open $report]
  set net ""
  set pin ""
  set layer ""
  set value ""
  set worst [dict create]
  set lines 0
  while { [gets $source line] >= 0 } {
    set line [string trim $line]
    incr lines
    if { [regexp {^Net:\s+(\S+)$} $line -> net] } {
      continue
    } elseif { [regexp {^Pin:\s+(\S+)} $line -> pin] } {
      continue
    } elseif { [regexp {^Layer:\s+(\S+)$} $line -> layer] } {
      continue
    } elseif { [regexp {^(Partial|Cumulative) area ratio:\s+([0-9.]+)$} $line -> kind value] } {
      continue
    } elseif { [regexp {^Required ratio:\s+([0-9.]+) \((Gate area|Cumulative area|Side area|Cumulative side area)\)( \(VIOLATED\))?$} $line -> required kind] } {
      if { $value == "" } {
        utl::error FLW 702 "antenna report $report: a required ratio without its ratio: $line"
      }
      # Side-area rules and rules of zero (no limit) are not the gate rule;
      # a diffusion-credited rule reads far above any ratio here
      if { $kind in {{Gate area} {Cumulative area}} && $required > 0 } {
        set ratio [expr { $value / $required }]
        set key [list $net $pin]
        if { ![dict exists $worst $key] || $ratio > [lindex [dict get $worst $key] 0] } {
          dict set worst $key [list $ratio $layer]
        }
      }
      set value ""
      continue
    } elseif { $line == "" || [string match {\[INFO ANT-*} $line] } {
      continue
    }
    utl::error FLW 703 "antenna report $report: unparsed line: $line"
  }
  close $source
  if { $lines == 0 || [dict size $worst] == 0 } {
    utl::error FLW 704 "antenna report $report holds no pin"
  }
  set near {}
  dict for {key entry} $worst {
    if { [lindex $entry 0] >= $fraction } {
      lappend near [list {*}$key {*}$entry]
    }
  }
  return $near
}

# Puts a diode beside each listed pin of a signal net, legalizes the new
# cells only, and routes those nets again; returns the number of diodes
proc antenna_near_diodes { near route_args } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  if { $master == "NULL" } {
    utl::error FLW 705 "no sg13g2_antennanp master"
  }
  set targets {}
  foreach entry $near {
    lassign $entry net_name pin_name ratio layer
    set net [$block findNet $net_name]
    if { $net == "NULL" } {
      utl::error FLW 706 "antenna report names net $net_name, which the block lacks"
    }
    set found "NULL"
    foreach iterm [$net getITerms] {
      if { "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" == $pin_name } {
        set found $iterm
      }
    }
    if { $found == "NULL" } {
      utl::error FLW 707 "antenna report names pin $pin_name, which net $net_name lacks"
    }
    if { [$net getSigType] == "CLOCK" } {
      utl::info FLW 708 "clock net $net_name left out: $pin_name at [format %.3f $ratio] of the rule on $layer"
      continue
    }
    utl::info FLW 709 "diode at $pin_name on $net_name: [format %.3f $ratio] of the rule on $layer"
    lappend targets [list $net $found]
  }
  if { [llength $targets] == 0 } {
    return 0
  }

  global_route -start_incremental
  set held {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set count 0
  set nets {}
  foreach target $targets {
    lassign $target net iterm
    set inst [$iterm getInst]
    if { [[$inst getMaster] isBlock] } {
      # A tile input: just outside the tile edge that holds the pin, as
      # tile_antennas_top.tcl places the diode of every tile input
      set box [$iterm getBBox]
      set tile_box [$inst getBBox]
      if { [$box xMin] - [$tile_box xMin] < [$tile_box xMax] - [$box xMax] } {
        set x [expr { [$tile_box xMin] - [ord::microns_to_dbu 6.0] }]
      } else {
        set x [expr { [$tile_box xMax] + [ord::microns_to_dbu 3.0] }]
      }
      set location [list $x [$box yMin]]
    } else {
      set location [$inst getLocation]
    }
    # Each round of the stage runs in a session of its own, so the name
    # goes past those that an earlier round gave
    while { [$block findInst antenna_near_[incr ::antenna_near_count]] != "NULL" } {}
    set diode [odb::dbInst_create $block $master antenna_near_$::antenna_near_count]
    if { $diode == "NULL" } {
      utl::error FLW 711 "cannot create diode antenna_near_$::antenna_near_count"
    }
    $diode setLocation {*}$location
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    lappend nets $net
    incr count
  }
  detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  foreach net [lsort -unique $nets] {
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route {*}$route_args
  return $count
}
set ::antenna_near_count 0

# ============================================================================
# Gate area at the tile inputs
# ============================================================================

# The tile's abstract carries no antenna areas, so the checker sees no gate
# at a tile input. In run 062 the strict deck read the input of the delay
# cell behind u_tile2/acc_wdata[30] at 272 against 200 on Metal3: the top
# net's diode, beside the pin (tile_antennas_top.tcl), was joined on Metal4,
# which no rule credits below Metal4. Given the real gate area of that cell
# (0.1092 um2), the checker read 182 on Metal3; the tile's own wire from the
# pin to the gate (Metal1 to Metal3) is the rest. Every signal input of a
# block master is given the gate area ECO_TILE_GATE_AREA here, which stands
# in for the input gate and the tile's wire in front of it: at 0.05 um2 the
# checker read that pin at 1.98 of the rule on run 062's routed top, and no
# other tile input at 0.9 of it or above. The checker and the repair of the
# round then see the tile inputs, and antenna_near_diodes puts a diode
# outside the tile edge beside such a pin. The area stays on the master in
# the database that the round writes (the LEF views are not changed), and a
# later round, which finds the model there, leaves it as it is.
proc antenna_tile_gate_areas { area } {
  if { ![string is double -strict $area] || $area <= 0 } {
    utl::error FLW 718 "ECO_TILE_GATE_AREA '$area' is not a positive area"
  }
  set inputs 0
  set kept 0
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if { ![$master isBlock] } {
        continue
      }
      foreach mterm [$master getMTerms] {
        if { [$mterm getIoType] != "INPUT" || [$mterm getSigType] != "SIGNAL" } {
          continue
        }
        if { [$mterm getDefaultAntennaModel] != "NULL" } {
          incr kept
          continue
        }
        $mterm createDefaultAntennaModel
        [$mterm getDefaultAntennaModel] addGateAreaEntry $area
        incr inputs
      }
    }
  }
  if { $inputs + $kept == 0 } {
    utl::error FLW 719 "no signal input of a block master to give a gate area"
  }
  utl::info FLW 720 "gate area $area um2 at $inputs block inputs; $kept had an antenna model already"
}
if { [info exists ::env(ECO_TILE_GATE_AREA)] && $::env(ECO_TILE_GATE_AREA) != "" } {
  antenna_tile_gate_areas $::env(ECO_TILE_GATE_AREA)
}
