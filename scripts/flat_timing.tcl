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

# The standard cells' Liberty that the flow and sign-off read: the
# platform's copy (revision 0.1.3). The kit's libs.ref holds revision 0.1.4,
# whose pin capacitance ranges load each net up to a tenth more at the slow
# corner; read in run 052's flat timing, they gave func setup -0.423 ns
# where the platform's give -0.151 ns, sign-off's own figure.
if {![info exists ::env(FLOW_HOME)] || $::env(FLOW_HOME) eq ""} {
    stop "FLOW_HOME is not set"
}
set cell_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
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
# Clock generators
# ============================================================================

# A register whose output reaches a clock pin or a generated clock's own
# pin is a through point of the tree, not a sink. The walk runs back from
# those pins over wires and combinational arcs, case analysis aside, so
# that the clk_cfg divider is found in both modes.
proc clock_generators {} {
    set pins [all_registers -clock_pins]
    foreach clock [all_clocks] {
        if {[$clock is_generated]} {
            set pins [concat $pins [get_property $clock sources]]
        }
    }
    set queue {}
    foreach pin $pins {
        lappend queue {*}[$pin vertices]
    }
    array set seen {}
    set found [dict create]
    for {set index 0} {$index < [llength $queue]} {incr index} {
        set vertex [lindex $queue $index]
        set edges [$vertex in_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            set role [$edge role]
            if {$role in {wire combinational}} {
                set from [$edge from]
                if {![info exists seen($from)]} {
                    set seen($from) 1
                    lappend queue $from
                }
            } elseif {$role in {{Reg Clk to Q} {Latch En to Q} {Latch D to Q}}} {
                dict set found [get_full_name [[$vertex pin] instance]] 1
            }
        }
        $edges finish
    }
    return [lsort [dict keys $found]]
}

set generators [clock_generators]
figure clock_generators [llength $generators]
set register_clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
    dict set register_clock_pins [get_full_name $pin] $pin
}
set generator_clock_pins {}
foreach name $generators {
    set pins [lmap pin [get_pins -quiet -of_objects [get_cells $name]] {
        expr {[dict exists $register_clock_pins [get_full_name $pin]] ? $pin : [continue]}
    }]
    if {$pins eq ""} {
        problem "clock generator $name has no clock pin"
    }
    lappend generator_clock_pins {*}$pins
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

    # A clock pin whose net an inverting cell drives, directly or through
    # buffers (the cascade sampler's clock passes a buffer after its
    # exclusive-NOR)
    proc falling_edge_sink {pin} {
        set net [get_nets -quiet -of_objects $pin]
        for {set depth 0} {$depth < 16 && $net ne ""} {incr depth} {
            set next ""
            foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                set cell [get_property [get_cells -of_objects $driver] ref_name]
                if {[string match sg13g2_inv_* $cell] || [string match sg13g2_xnor2_* $cell]} {
                    return 1
                }
                if {[string match sg13g2_buf_* $cell]} {
                    set input [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
                    set next [get_nets -quiet -of_objects $input]
                }
            }
            set net $next
        }
        return 0
    }
    set falling_sinks {}

    # Sinks by clock, clock gates and clock generators left out
    set tree_clocks {clk_sample clk_tile0 clk_tile1 clk_tile2 clk_tile3 clk_cfg}
    set sinks [dict create]
    foreach pin [lsort -unique [concat [all_registers -clock_pins] $sram_clocks]] {
        if {[get_property [get_cells -of_objects $pin] is_clock_gate]} {
            continue
        }
        if {[lsearch -exact $generator_clock_pins $pin] >= 0} {
            continue
        }
        if {[falling_edge_sink $pin]} {
            lappend falling_sinks $pin
            continue
        }
        foreach clock [get_property $pin clocks] {
            dict lappend sinks [get_name $clock] $pin
        }
    }

    # Registers behind a clock inverter take the falling edge, half a period
    # from the rest, so they are counted and shown apart from the skew group
    figure falling_edge_sinks [llength $falling_sinks]
    foreach pin $falling_sinks {
        set fall_arrival [arrival $pin max]
        if {$fall_arrival eq ""} {
            problem "no clock arrival at [get_full_name $pin]"
            continue
        }
        puts [format "flat_timing: falling-edge sink %s at %.3f ns" [get_full_name $pin] [expr {1e9 * $fall_arrival}]]
    }
    foreach clock $tree_clocks {
        set count [expr {[dict exists $sinks $clock] ? [llength [dict get $sinks $clock]] : 0}]
        figure sinks_$clock $count
        if {$count == 0} {
            problem "no register or SRAM clock pin on $clock"
        }
    }

    # Spread of arrivals across the sample tree, the tile branches and
    # clk_cfg, each of the late and the early arrivals taken apart so that
    # the 5 % derate is not counted as skew
    set late [dict create]
    set early [dict create]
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
            dict set late  [get_full_name $pin] $max_arrival
            dict set early [get_full_name $pin] $min_arrival
        }
    }

    # Three SRAM clock pins in each tile and the cascade buffer's read port
    if {$sram_sinks != 13} {
        problem "$sram_sinks SRAM clock pins on the sample tree where 13 are expected"
    }

    set port_arrival [arrival [sta::get_port_pin [get_ports clk_sample]] max]
    if {[dict size $late] == 0 || $port_arrival eq ""} {
        problem "no clock arrivals on the sample tree"
    } else {
        set late_values  [dict values $late]
        set early_values [dict values $early]
        set late_spread  [expr {[tcl::mathfunc::max {*}$late_values] - [tcl::mathfunc::min {*}$late_values]}]
        set early_spread [expr {[tcl::mathfunc::max {*}$early_values] - [tcl::mathfunc::min {*}$early_values]}]
        set order [lsort -real -stride 2 -index 1 $late]
        puts [format "flat_timing: late arrivals from %s (%.3f ns) to %s (%.3f ns)" \
            [lindex $order 0] [expr {1e9 * ([lindex $order 1] - $port_arrival)}] \
            [lindex $order end-1] [expr {1e9 * ([lindex $order end] - $port_arrival)}]]
        figure sram_clock_pins $sram_sinks
        bounded clock_skew_${role}_ns      [expr {1e9 * max($late_spread, $early_spread)}] 0.6 max
        bounded clock_insertion_${role}_ns [expr {1e9 * ([tcl::mathfunc::max {*}$late_values] - $port_arrival)}] 4.6 max
    }

    # Clock generators are held to neither bound, so their own arrival is
    # given beside the skew
    set generator_late ""
    foreach pin $generator_clock_pins {
        set max_arrival [arrival $pin max]
        set min_arrival [arrival $pin min]
        if {$max_arrival eq "" || $min_arrival eq "" || $port_arrival eq ""} {
            problem "no clock arrival at clock generator [get_full_name $pin]"
            continue
        }
        puts [format "flat_timing: left out of the skew, clock generator %s at %.3f ns late, %.3f ns early" \
            [get_full_name $pin] [expr {1e9 * ($max_arrival - $port_arrival)}] [expr {1e9 * ($min_arrival - $port_arrival)}]]
        if {$generator_late eq "" || $max_arrival > $generator_late} {
            set generator_late $max_arrival
        }
    }
    if {$generator_late ne ""} {
        figure clock_generator_arrival_${role}_ns [expr {1e9 * ($generator_late - $port_arrival)}]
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
# Gating, recovery and removal
# ============================================================================

# Reads every constrained end of one search into {pin role slack_ns start}
proc ends_of {delay args} {
    set rows {}
    foreach end [find_timing_paths {*}$args -path_delay $delay -group_path_count 100000000 -endpoint_path_count 1] {
        set role [expr {[$end is_gated_clock] ? "gating" : [$end check_role]}]
        set start [get_property $end startpoint]
        lappend rows [list [get_full_name [$end pin]] $role [expr {1e9 * [$end slack]}] \
            [expr {$start eq "" || $start eq "NULL" ? "-" : [get_full_name $start]}]]
    }
    return $rows
}

# One line a check: endpoints and worst slack; no endpoint is a failure
proc check_row {item kind rows} {
    set count [llength $rows]
    if {$count == 0} {
        puts [format "CHECK %s %s %s 0 -" $::tag $item $kind]
        problem "no $kind endpoint for $item"
        return
    }
    set worst [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 2}]]
    puts [format "CHECK %s %s %s %d %.3f" $::tag $item $kind $count $worst]
    if {$worst < 0} {
        puts [format "flat_timing: %s %s %.3f misses min 0.000" $item $kind $worst]
        incr ::misses
    }
}

proc with_role {rows roles} {
    return [lsearch -all -inline -index 1 -regexp $rows "^([join $roles |])\$"]
}

proc at_instance {rows instance} {
    return [lsearch -all -inline -index 0 -glob $rows "[string map {\\ \\\\ * \\* ? \\? [ \\[ ] \\]} $instance]/*"]
}

set late_ends  [ends_of max]
set early_ends [ends_of min]

# Setup and hold at a clock gate's own pins are its gating checks
set clock_gates [lsort [lmap cell [get_cells -hierarchical -quiet -filter "is_clock_gate == 1"] {get_full_name $cell}]]
set gate_late  {}
set gate_early {}
foreach gate $clock_gates {
    lappend gate_late  {*}[with_role [at_instance $late_ends $gate] {setup}]
    lappend gate_early {*}[with_role [at_instance $early_ends $gate] {hold}]
}
lappend gate_late  {*}[with_role $late_ends gating]
lappend gate_early {*}[with_role $early_ends gating]

check_row all recovery     [with_role $late_ends recovery]
check_row all removal      [with_role $early_ends removal]
check_row all gating_setup $gate_late
check_row all gating_hold  $gate_early

# Gates at the root and gates inferred inside each tile
foreach gate $clock_gates {
    set place root_gate
    foreach tile $tiles {
        if {[string match $tile/* $gate]} {
            set place tile_gate
        }
    }
    check_row $place/$gate gating_setup [with_role [at_instance $late_ends $gate] setup]
    check_row $place/$gate gating_hold  [with_role [at_instance $early_ends $gate] hold]
}
if {[llength $clock_gates] == 0} {
    problem "no clock gate found"
}

# clk_cfg is gated by its divider, whose own checks stand in for a gate's
foreach generator $generators {
    check_row clock_generator/$generator setup    [with_role [at_instance $late_ends $generator] setup]
    check_row clock_generator/$generator hold     [with_role [at_instance $early_ends $generator] hold]
    check_row clock_generator/$generator recovery [with_role [at_instance $late_ends $generator] recovery]
    check_row clock_generator/$generator removal  [with_role [at_instance $early_ends $generator] removal]
}
if {[llength $generators] == 0} {
    problem "no clock generator found"
}

# Each tile's reset pin, from its synchronizer in func mode and from rst_n
# through the scan bypass in shift mode
foreach tile $tiles {
    set reset_pin [get_pins -quiet $tile/rst_n]
    if {$reset_pin eq ""} {
        problem "$tile has no rst_n pin"
        continue
    }
    set late_rows  [with_role [ends_of max -through $reset_pin] recovery]
    set early_rows [with_role [ends_of min -through $reset_pin] removal]
    set starts [lsort -unique [lmap row [concat $late_rows $early_rows] {lindex $row 3}]]
    puts "flat_timing: $tile/rst_n released from [join $starts {, }]"
    check_row tile_reset/$tile recovery $late_rows
    check_row tile_reset/$tile removal  $early_rows
}

# rst_n straight to the registers while shifting
if {$mode eq "shift"} {
    set reset_port [get_ports rst_n]
    check_row rst_n recovery [with_role [ends_of max -from $reset_port] recovery]
    check_row rst_n removal  [with_role [ends_of min -from $reset_port] removal]
}

# Data paths from each clock generator's output. The search starts at the
# instance, because a search through its output pin crashes OpenSTA once
# a max and a min search have passed it.
foreach generator $generators {
    set cell [get_cells $generator]
    set late_rows  [with_role [ends_of max -from $cell] {setup}]
    set early_rows [with_role [ends_of min -from $cell] {hold}]
    foreach {kind rows} [list setup $late_rows hold $early_rows] {
        if {[llength $rows] > 0} {
            set worst [lindex [lsort -real -index 2 $rows] 0]
            puts [format "flat_timing: %s data %s worst at %s" $generator $kind [lindex $worst 0]]
        }
    }
    check_row generator_data/$generator setup $late_rows
    check_row generator_data/$generator hold  $early_rows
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
