# ----------------------------------------------------------------------------
# chain_buffers.tcl : repeater chains on long nets that repair cannot buffer
# ----------------------------------------------------------------------------
#
# The routed database has no global routes, so the ECO round's repair
# cannot buffer a net (RSZ-0074); and nets that the flow's constraints hold
# constant (scan_mode, and the reset-bypass gates that it drives) are never
# buffered by the flow's repair at all. At the top, scan_mode runs from the
# south-east scan pins to the clock root, along the band and to the clk_casc
# multiplexer at the band's west end, unbuffered (4.8 ns slew against the
# 2.51 ns limit at the global route of run 047).
#
# chain_slew_violators gathers the nets of the pins that break their slew
# limit, and chain_buffer_net gives each such net a chain of buffers: its
# loads are grouped into clusters of at most seven within 150 um, the clusters are
# visited nearest first from the driver, and each cluster gets one buffer
# at its centre that drives its loads and the next cluster's buffer. Every
# new buffer is named chain_<n> and its output net chain_<n>_net, and the
# caller legalizes and routes them.

# eco.tcl, which the tile's ECO round shares, sources this file at the top
# (ECO_CHAIN=1) ahead of its timing repair, and calls chain_slew_violators
# after it. The top's other steps of the round therefore hang on those two
# points: block input pins left out of the hold repair (at source time, below)
# and the scan outputs' delay cells and the named nets to chain (in
# chain_slew_violators).

set ::chain_count 0
# Registers behind the data ports of forwarded clocks (forward_from_earliest)
set ::forward_registers {}
set ::chain_radius_um 150.0

# A pin's place: the centre of its cell, or of the pin itself on a hardened
# block, whose centre can lie a millimetre from the pin (run 052: the head
# buffer of tile_rdata[11], driven by u_tile0's acc_rdata[11], was put at
# the tile's centre, and its input read 2.919 ns of slew)
proc chain_pin_xy { iterm } {
  if { [[[$iterm getInst] getMaster] isBlock] } {
    set box [$iterm getBBox]
  } else {
    set box [[$iterm getInst] getBBox]
  }
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]]
}

proc chain_driver_xy { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [chain_pin_xy $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]]
  }
  return {}
}

# Returns the number of buffers added to the net
proc chain_buffer_net { net cell } {
  set radius [ord::microns_to_dbu $::chain_radius_um]
  set here [chain_driver_xy $net]
  if { $here == {} } {
    return 0
  }
  set loads {}
  if { [$net getSigType] == "CLOCK" } {
    return 0
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads [list $iterm {*}[chain_pin_xy $iterm]]
    }
  }
  # Clusters in visiting order, nearest first from the driver
  set clusters {}
  while { [llength $loads] > 0 } {
    set best -1
    set best_d 1e30
    set index 0
    foreach load $loads {
      set d [expr { abs([lindex $load 1] - [lindex $here 0]) + abs([lindex $load 2] - [lindex $here 1]) }]
      if { $d < $best_d } {
        set best $index
        set best_d $d
      }
      incr index
    }
    # At most seven loads a cluster, so that with the next buffer each
    # driver keeps to the kit's fanout limit of eight
    set seed [lindex $loads $best]
    set near {}
    set rest {}
    foreach load $loads {
      set d [expr { abs([lindex $load 1] - [lindex $seed 1]) + abs([lindex $load 2] - [lindex $seed 2]) }]
      if { $d <= $radius } {
        lappend near [list $d $load]
      } else {
        lappend rest $load
      }
    }
    set members {}
    foreach entry [lsort -real -index 0 $near] {
      if { [llength $members] < 7 } {
        lappend members [lindex $entry 1]
      } else {
        lappend rest [lindex $entry 1]
      }
    }
    set sx 0.0
    set sy 0.0
    foreach load $members {
      set sx [expr { $sx + [lindex $load 1] }]
      set sy [expr { $sy + [lindex $load 2] }]
    }
    set centre [list [expr { $sx / [llength $members] }] [expr { $sy / [llength $members] }]]
    lappend clusters [list $centre $members]
    set here $centre
    set loads $rest
  }
  # The cluster nearest the driver stays on the driver's net when it lies
  # within the radius of the driver; every later one gets a buffer
  set first_xy [chain_driver_xy $net]
  set start 0
  set c0 [lindex $clusters 0 0]
  if { abs([lindex $c0 0] - [lindex $first_xy 0]) + abs([lindex $c0 1] - [lindex $first_xy 1]) <= $radius } {
    set start 1
  }
  # Where the first buffered cluster lies beyond the radius from the driver,
  # a head buffer beside the driver takes the wire to it, so that the
  # driver sees a short net: in run 051 a weak driver fed the first chain
  # cell over a long wire, and that cell's input (chain_214500/A) broke the
  # slew limit at 2.848 ns against 2.507 ns
  if { $start < [llength $clusters] } {
    set cs [lindex $clusters $start 0]
    if { abs([lindex $cs 0] - [lindex $first_xy 0]) + abs([lindex $cs 1] - [lindex $first_xy 1]) > $radius } {
      set clusters [linsert $clusters $start [list $first_xy {}]]
    }
  }
  # Buffers from the far end back, each driving its cluster and the buffer
  # after it
  set block [ord::get_db_block]
  set next_input ""
  set added 0
  for { set k [expr { [llength $clusters] - 1 }] } { $k >= $start } { incr k -1 } {
    lassign [lindex $clusters $k] centre members
    set pins {}
    foreach load $members {
      set iterm [lindex $load 0]
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    if { $next_input != "" } {
      lappend pins $next_input
    }
    set name chain_$::chain_count
    incr ::chain_count
    set load_pins [get_pins $pins]
    if { [llength $load_pins] != [llength $pins] } {
      utl::error FLW 948 "chain on [$net getName]: [llength $pins] load pins named, [llength $load_pins] found"
    }
    insert_buffer -buffer_cell $cell -net [$net getName] -load_pins $load_pins \
      -location [list [ord::dbu_to_microns [expr { round([lindex $centre 0]) }]] \
                      [ord::dbu_to_microns [expr { round([lindex $centre 1]) }]]] \
      -buffer_name $name -net_name ${name}_net
    # insert_buffer appends a number to the names given, so the new buffer
    # is found as the driver of its first load (the head buffer's only load
    # is the next buffer's input)
    if { [llength $members] > 0 } {
      set first [lindex $members 0 0]
    } else {
      set first [[$block findInst [lindex [split $next_input /] 0]] findITerm A]
    }
    set buffer ""
    foreach iterm [[$first getNet] getITerms] {
      if { [$iterm isOutputSignal] } {
        set buffer [[$iterm getInst] getName]
      }
    }
    if { ![string match chain_* $buffer] } {
      utl::error FLW 949 "chain on [$net getName]: no buffer found ahead of [[$first getInst] getName]"
    }
    set next_input $buffer/A
    incr added
  }
  return $added
}

# The database's net of a name as the timer writes it
proc chain_find_net { name } {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if { $net == "NULL" } {
    set net [$block findNet [string map {"\\" ""} $name]]
  }
  # The database keeps the brackets of a flattened bus bit escaped
  # (tile_rdata\[11\]) where timing names it tile_rdata[11] (run 051)
  if { $net == "NULL" } {
    set net [$block findNet [string map {"[" "\\[" "]" "\\]"} [string map {"\\" ""} $name]]]
  }
  if { $net == "NULL" } {
    utl::error FLW 939 "no net $name in the database"
  }
  return $net
}

# Output ports and register inputs whose hold the round cannot time with
# both corners loaded (the scan outputs and shift-mode register inputs, in a
# mode that the round does not repair; the beam outputs, against a forwarded
# clock whose latency mixes the corners) get delay cells, from the slacks
# that eco_port_hold.tcl wrote with the fast corner alone, one line each:
# "port|pin NAME SLACK TARGET STEP". A port's cells go ahead of its port
# buffer, a pin's on the net into it beside its cell; one cell for each
# STEP ns short of TARGET. ECO_PORT_HOLD_FILE names the files, one a mode.
proc hold_cell_location { iterm } {
  set box [$iterm getBBox]
  return [list [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
               [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
}

proc port_hold_cells { } {
  if { ![info exists ::env(ECO_PORT_HOLD_FILE)] } {
    return 0
  }
  set block [ord::get_db_block]
  set delayed 0
  foreach file $::env(ECO_PORT_HOLD_FILE) {
    if { ![file exists $file] } {
      utl::error FLW 909 "missing $file"
    }
    set handle [open $file]
    set lines [split [read $handle] "\n"]
    close $handle
    foreach line $lines {
      if { [string trim $line] == "" } {
        continue
      }
      # Split on white space, not as a Tcl list, so that the escaped
      # brackets of a database name (g_tap\[0\]) stay as they are
      set fields [regexp -all -inline {\S+} $line]
      if { [llength $fields] != 5 } {
        utl::error FLW 887 "$file: unparsed line '$line'"
      }
      lassign $fields kind name slack target step
      foreach value [list $slack $target $step] {
        if { ![string is double -strict $value] } {
          utl::error FLW 887 "$file: unparsed line '$line'"
        }
      }
      if { $slack >= $target } {
        continue
      }
      if { $kind == "port" } {
        set bterm [$block findBTerm $name]
        if { $bterm == "NULL" } {
          utl::error FLW 925 "no port $name"
        }
        set port_buffer ""
        foreach t [[$bterm getNet] getITerms] {
          if { [$t isOutputSignal] } {
            set port_buffer [$t getInst]
          }
        }
        if { $port_buffer == "" } {
          utl::error FLW 925 "$name has no port buffer"
        }
        set input [$port_buffer findITerm A]
        set ahead "[$port_buffer getName]"
      } elseif { $kind == "pin" } {
        set cut [string last / $name]
        set inst [$block findInst [string range $name 0 [expr { $cut - 1 }]]]
        if { $cut < 1 || $inst == "NULL" } {
          utl::error FLW 888 "no pin $name"
        }
        set input [$inst findITerm [string range $name [expr { $cut + 1 }] end]]
        if { $input == "NULL" } {
          utl::error FLW 888 "no pin $name"
        }
        set ahead [[$input getInst] getName]
      } else {
        utl::error FLW 887 "$file: unparsed line '$line'"
      }
      set pin_name "[[$input getInst] getName]/[[$input getMTerm] getName]"
      set location [hold_cell_location $input]
      set cells [expr { int(ceil(($target - $slack) / $step)) }]
      for { set k 0 } { $k < $cells } { incr k } {
        insert_buffer -buffer_cell $::env(ECO_PORT_HOLD_CELL) -net [[$input getNet] getName] \
          -load_pins [get_pins $pin_name] -location $location \
          -buffer_name port_hold_$delayed -net_name port_hold_${delayed}_net
        incr delayed
      }
      utl::info FLW 986 "$name: hold slack $slack ns, $cells $::env(ECO_PORT_HOLD_CELL) ahead of $ahead"
    }
  }
  return $delayed
}

# Weak drivers of long nets on near-critical setup paths. The round's
# repair cannot buffer (RSZ-0074) and the kit has no stronger xnor2 or
# xor2 than size 1, so in run 053's first build the last gate of the
# tile-1 scale in u_sum, a sg13g2_xnor2_1, still drove 90 fF over 276 um
# into u_sum.g_tile[1].sc_i[15] at 1.17 ns of slew (0.96 ns of delay and
# 0.59 ns of setup time), and sign-off read -0.133 ns there after two
# rounds, which had read +0.218 ns. setup_slew_buffers walks every setup
# path whose slack is under ECO_CHAIN_SETUP_SLACK ns (the repair's margin)
# after the repair, and each net on it whose slew at a load on the path
# exceeds ECO_CHAIN_SETUP_SLEW ns and whose driver is a standard cell gets
# one ECO_CHAIN_SETUP_CELL beside that driver, which then drives all of
# the net's loads. Every new buffer is named setup_buffer_<n>; the caller
# legalizes and routes it. Returns the number of buffers.
proc setup_slew_buffers { } {
  if { ![info exists ::env(ECO_CHAIN_SETUP_SLACK)] } {
    return 0
  }
  foreach name {ECO_CHAIN_SETUP_SLEW ECO_CHAIN_SETUP_CELL} {
    if { ![info exists ::env($name)] } {
      utl::error FLW 860 "ECO_CHAIN_SETUP_SLACK is set without $name"
    }
  }
  set block [ord::get_db_block]
  set paths [find_timing_paths -path_delay max -slack_max $::env(ECO_CHAIN_SETUP_SLACK) \
    -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
  set nets {}
  set names {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if { [get_property $pin direction] != "input" || [get_property $pin is_port] } {
        continue
      }
      set slew [get_property $pin slew_max]
      if { $slew <= $::env(ECO_CHAIN_SETUP_SLEW) } {
        continue
      }
      set net [get_nets -of_objects $pin]
      set name [get_full_name $net]
      if { [lsearch -exact $names $name] < 0 } {
        lappend names $name
        lappend nets $net
        utl::info FLW 861 "$name: [get_full_name $pin] at [format %.3f $slew] ns of slew on a setup path of slack [format %.3f [get_property $path slack]] ns to [get_full_name [get_property $path endpoint]]"
      }
    }
  }
  # Pins are taken from the timer, not by name, since the database's names
  # of registers keep escaped brackets (u_sum.g_tile\[1\].scale_held...)
  set added 0
  foreach net $nets {
    set driver ""
    set loads {}
    set port 0
    foreach pin [get_pins -of_objects $net] {
      if { [get_property $pin direction] == "output" } {
        set driver $pin
      } elseif { [get_property $pin direction] == "input" } {
        lappend loads $pin
      }
    }
    if { [llength [get_ports -quiet -of_objects $net]] > 0 } {
      set port 1
    }
    if { $driver == "" || $port || [llength $loads] == 0 } {
      continue
    }
    set iterm [sta::sta_to_db_pin $driver]
    set db_net [$iterm getNet]
    if { [[[$iterm getInst] getMaster] isBlock] || [$db_net getSigType] == "CLOCK" } {
      continue
    }
    set here [chain_pin_xy $iterm]
    insert_buffer -buffer_cell $::env(ECO_CHAIN_SETUP_CELL) -net [$db_net getName] -load_pins $loads \
      -location [list [ord::dbu_to_microns [expr { round([lindex $here 0]) }]] \
                      [ord::dbu_to_microns [expr { round([lindex $here 1]) }]]] \
      -buffer_name setup_buffer_$added -net_name setup_buffer_${added}_net
    incr added
  }
  utl::info FLW 863 "$added $::env(ECO_CHAIN_SETUP_CELL) beside weak drivers of long nets on setup paths"
  return $added
}

# Nets of the pins over their slew limit, as report_check_types lists them,
# and the nets named in ECO_CHAIN_NETS whatever their slew: scan_mode crosses
# the die and was within its limit when run 047's round looked, but that
# round's antenna repair then hung about 70 diodes on it (3.03 ns). The
# scan outputs' delay cells go in first (port_hold_cells).
proc chain_slew_violators { } {
  port_hold_cells
  setup_slew_buffers
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set block [ord::get_db_block]
  set nets {}
  foreach line [split $text "\n"] {
    if { ![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin] } {
      continue
    }
    set pin_obj [get_pins -quiet $pin]
    if { [llength $pin_obj] == 0 } {
      set pin_obj [get_ports -quiet $pin]
      if { [llength $pin_obj] == 0 } {
        continue
      }
      set net [get_nets -quiet -of_objects $pin_obj]
    } else {
      set net [get_nets -quiet -of_objects $pin_obj]
    }
    if { [llength $net] == 0 } {
      continue
    }
    set name [get_full_name $net]
    if { [lsearch -exact $nets $name] < 0 } {
      lappend nets $name
    }
  }
  if { [info exists ::env(ECO_CHAIN_NETS)] } {
    foreach name $::env(ECO_CHAIN_NETS) {
      if { [lsearch -exact $nets $name] < 0 } {
        lappend nets $name
      }
    }
  }
  return $nets
}

# ----------------------------------------------------------------------------
# Clock leaves over the kit's fanout limit
# ----------------------------------------------------------------------------
#
# The clk_beam port buffer is hung on the register leaf that clocks the beam
# registers after the tree is built, which left that leaf driving 9 loads
# against the limit of 8 (run 040; the clock tree stage of run 047 again).
# relieve_clock_fanout moves registers from such a leaf to the nearest leaf
# of the same tree with room, never a synchronizer stage (each pair keeps
# one leaf), a port buffer or a register named in KEEP. It returns the names of the nets whose
# pins changed, for the caller to route again.

# Registers on a branch of the tree: the tree builder hangs a few
# registers on nets that drive its own buffers (13 in run 052's routed top),
# and one of them, u_casc.cascade_term[27] at the far end of such a net,
# read 232 ps of clock slew at the typical corner before the ECO round
# (235 ps at sign-off in run 051, against 150 ps). move_branch_clock_pins
# moves each register on a branch net whose clock pin slew, read at the
# round's slowest corner (never below the typical reading), exceeds LIMIT
# ns to the nearest leaf of the same tree with room under the fanout limit,
# within RADIUS um of the leaf buffer. The clock controller's registers and
# gates (u_clock), which sit at the root on purpose (design review L2), and
# synchronizer stages (L4) are left out. It only reconnects pins, so the
# round's repair sees the move and its routing takes the changed nets; a
# clock buffer of its own for each register, made here, was left unrouted
# by the round's incremental routing, which starts after this step (run
# 052's second build of the stage, FLW-0994). Returns the names of the nets
# whose pins changed.
proc move_branch_clock_pins { limit fanout radius_um } {
  set block [ord::get_db_block]
  set leaves [dict create]
  foreach net [$block getNets] {
    if { [regexp {^clknet_leaf_\d+_(.+)$} [$net getName] -> tree] } {
      dict lappend leaves $tree $net
    }
  }
  set touched {}
  set count 0
  foreach net [$block getNets] {
    if { ![regexp {^clknet_\d+(?:_\d+)*_(.+)$} [$net getName] -> tree] || [string match clknet_leaf_* [$net getName]] } {
      continue
    }
    set buffers 0
    set sinks {}
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if { [$master isSequential] } {
        lappend sinks $iterm
      } elseif { ![$master isBlock] } {
        incr buffers
      }
    }
    if { $buffers == 0 || ![dict exists $leaves $tree] } {
      continue
    }
    foreach iterm $sinks {
      set inst [$iterm getInst]
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      if { [string match u_clock.* [$inst getName]] || [string match *u_sync* [$inst getName]] } {
        continue
      }
      set pin [get_pins $name]
      set slew [expr { max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }]
      if { $slew <= $limit } {
        continue
      }
      set xy [chain_pin_xy $iterm]
      set best ""
      set best_d 1e30
      foreach other [dict get $leaves $tree] {
        set loads [llength [$other getBTerms]]
        foreach t [$other getITerms] {
          if { [$t isInputSignal] } {
            incr loads
          }
        }
        if { $loads >= $fanout } {
          continue
        }
        set oxy [chain_driver_xy $other]
        if { $oxy == {} } {
          continue
        }
        set d [expr { abs([lindex $oxy 0] - [lindex $xy 0]) + abs([lindex $oxy 1] - [lindex $xy 1]) }]
        if { $d < $best_d } {
          set best $other
          set best_d $d
        }
      }
      set best_um [ord::dbu_to_microns [expr { round($best_d) }]]
      if { $best == "" || $best_um > $radius_um } {
        utl::warn FLW 871 "$name on the branch [$net getName]: clock slew [format %.3f $slew] ns, no leaf with room within $radius_um um, left as it is"
        continue
      }
      $iterm disconnect
      $iterm connect $best
      utl::info FLW 874 "$name on the branch [$net getName]: clock slew [format %.3f $slew] ns, moved to [$best getName], [format %.1f $best_um] um from its buffer"
      foreach n [list [$net getName] [$best getName]] {
        if { [lsearch -exact $touched $n] < 0 } {
          lappend touched $n
        }
      }
      incr count
    }
  }
  utl::info FLW 873 "$count registers moved from branches of the tree to leaves"
  return $touched
}

proc relieve_clock_fanout { limit { keep {} } } {
  set block [ord::get_db_block]
  set leaves [dict create]
  foreach net [$block getNets] {
    if { [regexp {^clknet_leaf_\d+_(.+)$} [$net getName] -> tree] } {
      dict lappend leaves $tree $net
    }
  }
  set touched {}
  foreach net [$block getNets] {
    if { ![regexp {^clknet_leaf_\d+_(.+)$} [$net getName] -> tree] } {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    set excess [expr { [llength $loads] + [llength [$net getBTerms]] - $limit }]
    if { $excess <= 0 } {
      continue
    }
    # Movable loads, farthest from the leaf buffer first
    set driver_xy [chain_driver_xy $net]
    set movable {}
    foreach iterm $loads {
      set name [[$iterm getInst] getName]
      if { [string match *u_sync* $name] || [string match output* $name] || [[[$iterm getInst] getMaster] isBlock] } {
        continue
      }
      if { [lsearch -exact $keep $name] >= 0 } {
        continue
      }
      set xy [chain_pin_xy $iterm]
      lappend movable [list [expr { abs([lindex $xy 0] - [lindex $driver_xy 0]) + abs([lindex $xy 1] - [lindex $driver_xy 1]) }] $iterm]
    }
    set movable [lsort -real -decreasing -index 0 $movable]
    if { [llength $movable] < $excess } {
      utl::error FLW 935 "[$net getName]: $excess loads over the fanout limit, [llength $movable] movable"
    }
    foreach entry [lrange $movable 0 [expr { $excess - 1 }]] {
      set iterm [lindex $entry 1]
      set xy [chain_pin_xy $iterm]
      set best ""
      set best_d 1e30
      foreach other [dict get $leaves $tree] {
        if { $other == $net } {
          continue
        }
        set count [llength [$other getBTerms]]
        foreach t [$other getITerms] {
          if { [$t isInputSignal] } {
            incr count
          }
        }
        if { $count >= $limit } {
          continue
        }
        set oxy [chain_driver_xy $other]
        set d [expr { abs([lindex $oxy 0] - [lindex $xy 0]) + abs([lindex $oxy 1] - [lindex $xy 1]) }]
        if { $d < $best_d } {
          set best $other
          set best_d $d
        }
      }
      if { $best == "" } {
        utl::error FLW 936 "no leaf of $tree with room for [[$iterm getInst] getName]"
      }
      $iterm disconnect
      $iterm connect $best
      utl::info FLW 937 "[[$iterm getInst] getName] moved from [$net getName] to [$best getName], [format %.1f [ord::dbu_to_microns [expr { round($best_d) }]]] um from its buffer"
      foreach name [list [$net getName] [$best getName]] {
        if { [lsearch -exact $touched $name] < 0 } {
          lappend touched $name
        }
      }
    }
  }
  # eco.tcl calls this once, ahead of the repair, so the registers on
  # branches of the tree are handled here too
  if { [info exists ::env(ECO_CLOCK_SLEW_LIMIT)] } {
    foreach name [move_branch_clock_pins $::env(ECO_CLOCK_SLEW_LIMIT) $limit 200.0] {
      if { [lsearch -exact $touched $name] < 0 } {
        lappend touched $name
      }
    }
  }
  return $touched
}

# ----------------------------------------------------------------------------
# Forwarded clocks from the earliest leaf of their data registers
# ----------------------------------------------------------------------------
#
# clk_beam is forwarded from the register leaf that the clock tree stage
# picked (the one that clocks beam_i[0]), and the other beam registers sit
# on leaves of the same tree up to 0.32 ns earlier at the fast corner, so
# their outputs missed hold against the forwarded clock by up to 0.14 ns
# (run 047's global route, fast corner alone, placement parasitics). With
# both corners in one session the forwarded clock's latency mixes them
# (2.0 ns of false hold miss), so the ECO's repair leaves these ports alone.
# forward_from_earliest hangs the port buffer of the forwarded clock on the
# earliest leaf, by the master clock's arrival at the leaf buffers, among the
# leaves that clock the registers behind the data ports. Every data register
# is then clocked no earlier than the forwarded clock, and the setup budget
# of those ports takes the difference. Only a leaf with room for the port
# buffer under the kit's fanout limit of eight is taken: in run 050's first
# ECO round the earliest leaf clocked eight beam registers and nothing else,
# and relieve_clock_fanout, which keeps the data registers where they are,
# stopped on it (FLW-0935). Where no leaf has room, the earliest is taken and
# relieve_clock_fanout judges it. Returns the names of the nets whose pins
# changed.

proc forward_register { iterm } {
  # Walks from an output port's driver back through buffers to a register
  for { set depth 0 } { $depth < 6 } { incr depth } {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [$master isSequential] } {
      return $inst
    }
    set input [$inst findITerm A]
    if { $input == "NULL" } {
      return ""
    }
    set driver ""
    foreach t [[$input getNet] getITerms] {
      if { [$t isOutputSignal] } {
        set driver $t
      }
    }
    if { $driver == "" } {
      return ""
    }
    set iterm $driver
  }
  return ""
}

proc forward_from_earliest { clock_port data_pattern } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $clock_port]
  if { $bterm == "NULL" } {
    utl::error FLW 912 "no port $clock_port"
  }
  set port_buffer ""
  foreach t [[$bterm getNet] getITerms] {
    if { [$t isOutputSignal] } {
      set port_buffer [$t getInst]
    }
  }
  if { $port_buffer == "" } {
    utl::error FLW 913 "$clock_port has no port buffer"
  }
  set input [$port_buffer findITerm A]
  set old_net [$input getNet]
  # Leaves of the registers behind the data ports
  set leaves {}
  foreach data [$block getBTerms] {
    if { ![string match $data_pattern [$data getName]] || [$data getIoType] != "OUTPUT" } {
      continue
    }
    foreach t [[$data getNet] getITerms] {
      if { ![$t isOutputSignal] } {
        continue
      }
      set register [forward_register $t]
      if { $register == "" } {
        continue
      }
      lappend ::forward_registers [$register getName]
      foreach clock_pin [$register getITerms] {
        if { [[$clock_pin getMTerm] getSigType] == "CLOCK" } {
          set leaf [$clock_pin getNet]
          if { [lsearch -exact $leaves $leaf] < 0 } {
            lappend leaves $leaf
          }
        }
      }
    }
  }
  if { [llength $leaves] == 0 } {
    utl::error FLW 914 "no registers found behind $data_pattern"
  }
  # A later round keeps the leaf that the first one chose, since the hold
  # slacks that its delay cells follow (eco_port_hold.tcl) were read there
  if { [info exists ::env(ECO_FORWARD_KEEP)] && $::env(ECO_FORWARD_KEEP) == 1 } {
    utl::info FLW 876 "$clock_port stays on [$old_net getName] in this round"
    return {}
  }
  set best ""
  set best_arrival 1e30
  set earliest ""
  set earliest_arrival 1e30
  foreach leaf $leaves {
    set count [llength [$leaf getBTerms]]
    set driver ""
    foreach t [$leaf getITerms] {
      if { [$t isInputSignal] } {
        incr count
      } else {
        set driver $t
      }
    }
    if { $driver == "" } {
      continue
    }
    set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    set arrival [get_property $pin arrival_min_rise]
    if { $arrival < $earliest_arrival } {
      set earliest $leaf
      set earliest_arrival $arrival
    }
    # The port buffer already counts among the loads of its present leaf,
    # which has room if it is not over the limit with it (run 064's first
    # round found the buffer on a leaf with eight beam registers besides)
    if { ($leaf != $old_net && $count >= 8) || ($leaf == $old_net && $count > 8) } {
      continue
    }
    if { $arrival < $best_arrival } {
      set best $leaf
      set best_arrival $arrival
    }
  }
  # No leaf has room: the buffer goes one stage up, on the net that drives
  # the earliest leaf's buffer, if that net has room. The data registers
  # are then clocked one stage after the forwarded clock, which the ports'
  # setup budget takes (run 064: each of the ten leaves of the beam
  # registers drove eight loads after the tree)
  if { $best == "" && $earliest != "" } {
    set leaf_buffer ""
    foreach t [$earliest getITerms] {
      if { [$t isOutputSignal] } {
        set leaf_buffer [$t getInst]
      }
    }
    set parent "NULL"
    if { $leaf_buffer != "" && [$leaf_buffer findITerm A] != "NULL" } {
      set parent [[$leaf_buffer findITerm A] getNet]
    }
    if { $parent != "NULL" } {
      set count [llength [$parent getBTerms]]
      set driver ""
      foreach t [$parent getITerms] {
        if { [$t isInputSignal] } {
          incr count
        } else {
          set driver $t
        }
      }
      if { $driver != "" && (($parent != $old_net && $count < 8) || ($parent == $old_net && $count <= 8)) } {
        set best $parent
        set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
        set best_arrival [get_property $pin arrival_min_rise]
        set earliest $parent
        utl::info FLW 735 "$clock_port: no leaf of its registers has room, [$parent getName], which drives the earliest [$leaf_buffer getName], taken ([format %.3f $best_arrival] ns)"
      }
    }
  }
  if { $best == "" } {
    set best $earliest
    set best_arrival $earliest_arrival
  }
  if { $best == "" } {
    utl::error FLW 915 "no leaf found for the $clock_port port buffer"
  }
  if { $best != $earliest } {
    utl::info FLW 989 "$clock_port: the earliest leaf [$earliest getName] ([format %.3f $earliest_arrival] ns) is full, [$best getName] taken"
  }
  if { $best == $old_net } {
    utl::info FLW 916 "$clock_port stays on [$old_net getName], the earliest with room of [llength $leaves] leaves"
    return {}
  }
  $input disconnect
  $input connect $best
  utl::info FLW 916 "$clock_port moved from [$old_net getName] to [$best getName] (earliest with room of [llength $leaves] leaves, [format %.3f $best_arrival] ns)"
  return [list [$old_net getName] [$best getName]]
}

# ----------------------------------------------------------------------------
# Cells kept from the round's repair (at source time)
# ----------------------------------------------------------------------------
#
# The round times the nets that it makes on placement estimates, which read
# 1.3 to 1.5 times less capacitance than sign-off's extraction. Run 051's
# worst setup path ran through wire4222, a sg13g2_buf_1 wire repeater
# driving 183 fF at a 1.16 ns slew (design review L21): ECO_DONT_USE_EXTRA
# keeps such weak buffers out of the round's repair.
if { [info exists ::env(ECO_DONT_USE_EXTRA)] && $::env(ECO_DONT_USE_EXTRA) != "" } {
  set_dont_use $::env(ECO_DONT_USE_EXTRA)
  utl::info FLW 875 "kept from the repair: $::env(ECO_DONT_USE_EXTRA)"
}

# ----------------------------------------------------------------------------
# Block input pins out of the hold repair (at source time)
# ----------------------------------------------------------------------------
#
# With both corners loaded a generated clock's latency mixes them, which is
# why the round leaves the forwarded clocks' ports out of its hold repair
# (ECO_UNTIMED_HOLD). The same holds for the hardened blocks' input pins,
# which the tile clocks capture: run 047's round read element inputs of the
# tiles down to -0.10 ns of hold, where sign-off, one corner at a time, reads
# +0.48 ns at an element input without a hold cell. It put hold cells on
# them, and the legalizer took one 1,600 um from its port (setup -2.25 ns).
# Sign-off's hold check still judges every such pin.
if { [info exists ::env(ECO_UNTIMED_HOLD_PINS)] } {
  set block_pins {}
  foreach pin [get_pins -quiet $::env(ECO_UNTIMED_HOLD_PINS)] {
    if { [get_property $pin direction] == "input" && ![get_property $pin is_register_clock] } {
      lappend block_pins $pin
    }
  }
  if { [llength $block_pins] == 0 } {
    utl::error FLW 907 "no input pins match $::env(ECO_UNTIMED_HOLD_PINS)"
  }
  set_false_path -hold -to $block_pins
  utl::info FLW 908 "[llength $block_pins] block input pins left out of the hold repair"
}
