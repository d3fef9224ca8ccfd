# ----------------------------------------------------------------------------
# check_placed.tcl : constraint, macro and supply checks after placement
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set stage  $::env(CHECK_STAGE)
set passed [file join $::env(RESULTS_DIR) $stage.checked]
file delete -force $passed
read_db [file join $::env(RESULTS_DIR) $stage.odb]
source $::env(PLATFORM_DIR)/setRC.tcl

set block    [ord::get_db_block]
set failures {}

# ============================================================================
# Constraints
# ============================================================================

# Read the committed SDC, not the flow's copy, and catch every name that
# matches nothing
utl::redirectStringBegin
read_sdc $::env(FLOW_SDC)
set sdc_log [utl::redirectStringEnd]
puts $sdc_log
foreach line [split $sdc_log "\n"] {
  if { [string match -nocase "*warning*" $line] || [string match -nocase "*error*" $line] } {
    lappend failures "sdc: [string trim $line]"
  }
}

estimate_parasitics -placement
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock \
  -loops -generated_clocks
set setup_log [utl::redirectStringEnd]
puts $setup_log

# A forwarded clock's output port is the source of its generated clock and
# carries no data, so check_setup's listing of it as an endpoint is dropped
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set section ""
foreach line [split $setup_log "\n"] {
  if { [string trim $line] == "" } {
    continue
  }
  if { [string match "Warning:*" $line] } {
    set section $line
    if { ![string match "*unconstrained endpoints*" $line] } {
      lappend failures "check_setup: $line"
    }
  } elseif { [lsearch -exact $clock_sources [string trim $line]] < 0 } {
    lappend failures "check_setup: [string trim $line] ($section)"
  }
}

# ============================================================================
# Macros
# ============================================================================

set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}

foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if { ![$inst isFixed] } {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend failures "macro $name lies outside the core"
  }
  if { [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0 } {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if { $other == $inst } {
      continue
    }
    set obox [$other getBBox]
    if { [$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
         [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax] } {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}

# ============================================================================
# Supplies
# ============================================================================

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type != "POWER" && $type != "GROUND" } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != $type } {
      incr open_supplies
      if { $open_supplies <= 10 } {
        lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}

# Cells are not yet on their rows, so the grid check covers the straps,
# the macro pins and the block pins only
foreach net [$block getNets] {
  if { [$net getSigType] == "POWER" || [$net getSigType] == "GROUND" } {
    if { [catch { check_power_grid -net [$net getName] -floorplanning } message] } {
      lappend failures "grid of [$net getName]: $message"
    }
  }
}

# ============================================================================
# Verdict
# ============================================================================

write_def [file join $::env(RESULTS_DIR) $stage.def]

if { [llength $failures] > 0 } {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  if { $open_supplies > 10 } {
    puts "FAIL [expr { $open_supplies - 10 }] more supply pins are open"
  }
  exit 1
}
set handle [open $passed w]
puts $handle "checked $stage"
close $handle
puts "PASS $stage: constraints, macros and supplies"
