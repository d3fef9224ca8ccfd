# ----------------------------------------------------------------------------
# flat_timing.tcl : flat timing of covey_dbf with its four tiles
# ----------------------------------------------------------------------------
#
# Run from the project root, one corner and one mode per session:
#   FLAT_TOP=DIR FLAT_TILE=DIR FLAT_CORNER=slow_1p08V_125C SIGNOFF_MODE=func \
#     sta -no_splash -exit scripts/flat_timing.tcl

set problems 0
set misses   0

proc problem {text} {
    puts "flat_timing: $text"
    incr ::problems
}

proc stop {text} {
    puts "flat_timing: $text"
    puts "FLAT FAIL"
    exit 1
}

proc figure {name value} {
    if {[string is integer -strict $value]} {
        puts [format "FIGURE %-36s %d" $name $value]
    } else {
        puts [format "FIGURE %-36s %.3f" $name $value]
    }
}

# A figure above its bound (or below it, for a slack) is a miss
proc bounded {name value bound sense} {
    figure $name $value
    if {($sense eq "max" && $value > $bound) || ($sense eq "min" && $value < $bound)} {
        puts [format "flat_timing: %s %.3f misses %s %.3f" $name $value $sense $bound]
        incr ::misses
    }
}

proc readable {path} {
    return [expr {[file isfile $path] && [file readable $path] && [file size $path] > 0}]
}

# ============================================================================
# Inputs
# ============================================================================

foreach name {FLAT_TOP FLAT_TILE FLAT_CORNER SIGNOFF_MODE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
set top_dir  $::env(FLAT_TOP)
set tile_dir $::env(FLAT_TILE)
set corner   $::env(FLAT_CORNER)
set mode     $::env(SIGNOFF_MODE)

switch -- $corner {
    slow_1p08V_125C  { set role slow; set sram_corner slow_1p08V_125C }
    fast_1p32V_m40C  { set role fast; set sram_corner fast_1p32V_m55C }
    default          { stop "unknown corner $corner" }
}
if {$mode ni {func shift}} {
    stop "unknown mode $mode"
}
set tag ${mode}_${role}

# ============================================================================
# Libraries
# ============================================================================

set cell_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set libraries [list \
    $cell_lib/sg13g2_stdcell_$corner.lib \
    $sram_lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_corner.lib \
    $sram_lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$sram_corner.lib ]

foreach library $libraries {
    if {![readable $library]} {
        stop "missing Liberty $library"
    }
    if {[catch {read_liberty $library} message]} {
        stop "cannot read $library: $message"
    }
}

# ============================================================================
# Netlists
# ============================================================================

# The tile is linked from its own netlist and never from its Liberty view,
# so that paths run through the tile's registers
foreach netlist [list $top_dir/layout/final.v $tile_dir/layout/final.v] {
    if {![readable $netlist]} {
        stop "missing netlist $netlist"
    }
    if {[catch {read_verilog $netlist} message]} {
        stop "cannot read $netlist: $message"
    }
}
if {[catch {link_design covey_dbf} message] || [get_cells -quiet u_tile0] eq ""} {
    stop "cannot link covey_dbf: $message"
}

set tiles {u_tile0 u_tile1 u_tile2 u_tile3}
foreach tile $tiles {
    set cell [get_cells -quiet $tile]
    if {$cell eq "" || [get_property $cell ref_name] ne "dbf_tile" || ![get_property $cell is_hierarchical]} {
        stop "$tile is not a linked dbf_tile"
    }
}

# ============================================================================
# Parasitics
# ============================================================================

# The extractor writes a flat layout's SPEF with divider | where names hold
# a slash, so the divider is taken from each file and restored after it.
proc read_parasitics {path {instance ""}} {
    if {![readable $path]} {
        problem "missing SPEF $path, timed without parasitics"
        return
    }
    set divider [lindex [exec grep -m1 {^\*DIVIDER} $path] 1]
    sta::set_path_divider $divider
    if {$instance eq ""} {
        set failed [catch {read_spef $path} message]
    } else {
        set failed [catch {read_spef -path $instance $path} message]
    }
    sta::set_path_divider /
    if {$failed} {
        problem "cannot read $path: $message"
    }
}

read_parasitics $top_dir/parasitics/$corner.spef
foreach tile $tiles {
    read_parasitics $tile_dir/parasitics/$corner.spef $tile
}

# ============================================================================
# Constraints
# ============================================================================

set ::SIGNOFF_MODE   $mode
set ::SIGNOFF_CORNER $corner
set ::SIGNOFF_ROLE   $role
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE)   $role
set ::clock_tree_built 1

if {[catch {source flow/sdc/covey_dbf.sdc} message]} {
    stop "flow/sdc/covey_dbf.sdc: $message"
}
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# ============================================================================
# Worst slack
# ============================================================================

# The path ends are freed by the next search, so each list is read at once.
# Returns the worst slack in ns and the target clocks, or an empty list.
proc worst_ending {delay {pins {}}} {
    if {$pins eq ""} {
        set ends [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    } else {
        set ends [find_timing_paths -to $pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    }
    if {[llength $ends] == 0} {
        return {}
    }
    set worst ""
    set clocks {}
    foreach end $ends {
        set slack [expr {[$end slack] * 1e9}]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        set target [$end target_clk]
        lappend clocks [expr {$target eq "NULL" ? "none" : [get_name $target]}]
    }
    return [list $worst [lsort -unique $clocks]]
}

foreach {delay name} {max setup_slack min hold_slack} {
    set worst [worst_ending $delay]
    if {$worst eq ""} {
        problem "no constrained $delay path in mode $mode"
    } else {
        bounded ${name}_${tag}_ns [lindex $worst 0] 0.0 min
    }
}

# ============================================================================
# SRAM input hold
# ============================================================================

set sram_cells [get_cells -hierarchical -quiet -filter "ref_name =~ RM_IHPSG13_*"]
set sram_inputs {}
set sram_clocks {}
foreach cell $sram_cells {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
        if {[string match *_CLK [get_property $pin lib_pin_name]]} {
            lappend sram_clocks $pin
        } else {
            lappend sram_inputs $pin
        }
    }
}
figure sram_macros [llength $sram_cells]
if {[llength $sram_cells] != 9} {
    problem "[llength $sram_cells] SRAMs found where 9 are placed"
}

set worst [worst_ending min $sram_inputs]
if {$worst eq ""} {
    problem "no hold path ends at an SRAM input"
} else {
    bounded sram_input_hold_slack_${tag}_ns [lindex $worst 0] 0.0 min
}

# ============================================================================
# Sample clock tree
# ============================================================================

proc arrival {pin min_max} {
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $min_max]
    if {$path eq "NULL" || $path eq ""} {
        return ""
    }
    return [$path arrival]
}

if {$mode eq "func"} {

    # Sinks by clock, clock gates left out because they are not leaves
    set tree_clocks {clk_sample clk_tile0 clk_tile1 clk_tile2 clk_tile3}
    set sinks [dict create]
    foreach pin [lsort -unique [concat [all_registers -clock_pins] $sram_clocks]] {
        if {[string match *lgcp* [get_property [get_cells -of_objects $pin] ref_name]]} {
            continue
        }
        foreach clock [get_property $pin clocks] {
            dict lappend sinks [get_name $clock] $pin
        }
    }
    foreach clock [concat $tree_clocks clk_cfg] {
        set count [expr {[dict exists $sinks $clock] ? [llength [dict get $sinks $clock]] : 0}]
        figure sinks_$clock $count
        if {$count == 0} {
            problem "no register or SRAM clock pin on $clock"
        }
    }

    # Spread of arrivals across the sample tree and tile branches, each of
    # the late and the early arrivals taken apart so that the 5 % derate
    # is not counted as skew
    set late {}
    set early {}
    set sram_sinks 0
    foreach clock $tree_clocks {
        foreach pin [expr {[dict exists $sinks $clock] ? [dict get $sinks $clock] : {}}] {
            if {[lsearch -exact $sram_clocks $pin] >= 0} {
                incr sram_sinks
            }
            set max_arrival [arrival $pin max]
            set min_arrival [arrival $pin min]
            if {$max_arrival eq "" || $min_arrival eq ""} {
                problem "no clock arrival at [get_full_name $pin]"
                continue
            }
            lappend late  $max_arrival
            lappend early $min_arrival
        }
    }

    # Three SRAM clock pins in each tile and the cascade buffer's read port
    if {$sram_sinks != 13} {
        problem "$sram_sinks SRAM clock pins on the sample tree where 13 are expected"
    }

    # Insertion counts from the clk_sample port, the clk_cfg sinks included
    set port_arrival [arrival [sta::get_port_pin [get_ports clk_sample]] max]
    set inserted $late
    foreach pin [expr {[dict exists $sinks clk_cfg] ? [dict get $sinks clk_cfg] : {}}] {
        set max_arrival [arrival $pin max]
        if {$max_arrival ne ""} {
            lappend inserted $max_arrival
        }
    }

    if {[llength $late] == 0 || $port_arrival eq ""} {
        problem "no clock arrivals on the sample tree"
    } else {
        set late_spread  [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]
        set early_spread [expr {[tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early]}]
        figure sram_clock_pins $sram_sinks
        bounded clock_skew_${role}_ns      [expr {1e9 * max($late_spread, $early_spread)}] 0.6 max
        bounded clock_insertion_${role}_ns [expr {1e9 * ([tcl::mathfunc::max {*}$inserted] - $port_arrival)}] 4.6 max
    }

    # Beam outputs against clk_beam at its port
    set beam_ports [get_ports {beam_i* beam_q* beam_valid beam_strobe}]
    foreach {delay name} {max beam_output_setup_slack min beam_output_hold_slack} {
        set worst [worst_ending $delay $beam_ports]
        if {$worst eq ""} {
            problem "no $delay path to the beam outputs"
            continue
        }
        if {[lindex $worst 1] ne "clk_beam"} {
            problem "beam outputs timed against [join [lindex $worst 1] {, }]"
        }
        bounded ${name}_${role}_ns [lindex $worst 0] 0.0 min
    }
}

# ============================================================================
# Verdict
# ============================================================================

if {$problems > 0 || $misses > 0} {
    puts "FLAT FAIL $tag: $problems input or report problems, $misses bounds missed"
    exit 1
}
puts "FLAT PASS $tag"
exit 0
