# ----------------------------------------------------------------------------
# boundary_timing.tcl : worst slack at every tile pin
# ----------------------------------------------------------------------------
#
# Run from the project root, one form, mode and corner per session:
#   BOUNDARY_FORM=hier FLAT_TOP=DIR BOUNDARY_VIEWS=DIR FLAT_CORNER=slow_1p08V_125C \
#     SIGNOFF_MODE=func sta -no_splash -exit scripts/boundary_timing.tcl
# The flat form takes FLAT_TILE in place of BOUNDARY_VIEWS.

set problems 0
set started  [clock milliseconds]

proc problem {text} {
    puts "boundary_timing: $text"
    incr ::problems
}

proc stop {text} {
    puts "boundary_timing: $text"
    puts "BOUNDARY FAIL"
    exit 1
}

proc readable {path} {
    return [expr {[file isfile $path] && [file readable $path] && [file size $path] > 0}]
}

proc seconds_since {start} {
    return [expr {([clock milliseconds] - $start) / 1000.0}]
}

# ============================================================================
# Inputs
# ============================================================================

foreach name {BOUNDARY_FORM FLAT_TOP FLAT_CORNER SIGNOFF_MODE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
set form    $::env(BOUNDARY_FORM)
set top_dir $::env(FLAT_TOP)
set corner  $::env(FLAT_CORNER)
set mode    $::env(SIGNOFF_MODE)

switch -- $form {
    hier    { set needed BOUNDARY_VIEWS }
    flat    { set needed FLAT_TILE }
    default { stop "unknown form $form" }
}
if {![info exists ::env($needed)] || $::env($needed) eq ""} {
    stop "$needed is not set"
}

switch -- $corner {
    slow_1p08V_125C  { set role slow; set sram_corner slow_1p08V_125C }
    fast_1p32V_m40C  { set role fast; set sram_corner fast_1p32V_m55C }
    default          { stop "unknown corner $corner" }
}
if {$mode ni {func shift}} {
    stop "unknown mode $mode"
}
set tag "$form $mode $corner"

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
if {$form eq "hier"} {
    lappend libraries $::env(BOUNDARY_VIEWS)/dbf_tile_$role.lib
}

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

# Hierarchical form links each tile to its view, flat form to its netlist
set netlists [list $top_dir/layout/final.v]
if {$form eq "flat"} {
    lappend netlists $::env(FLAT_TILE)/layout/final.v
}
foreach netlist $netlists {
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
    if {$cell eq "" || [get_property $cell ref_name] ne "dbf_tile"} {
        stop "$tile is not a linked dbf_tile"
    }
    if {[get_property $cell is_hierarchical] != ($form eq "flat")} {
        stop "$tile is linked from the wrong view for the $form form"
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
if {$form eq "flat"} {
    foreach tile $tiles {
        read_parasitics $::env(FLAT_TILE)/parasitics/$corner.spef $tile
    }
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

# Port budgets count from the mean clock arrival at the registers
# (at_mean_arrival), which names the register clock pin nearest that mean as
# the budget's reference. In the hierarchical form the tiles' registers lie
# inside their views, so the mean is taken over the top's registers alone;
# in the flat form it is taken over the tiles' registers too, and the same
# budget counts from another pin (in run 058, 0.15 ns apart on clk_scan at
# the slow corner). So that the two forms differ in the tile's model alone,
# the hierarchical session writes the pins that it chose to
# BOUNDARY_REFERENCES, and the flat session, which runs after it, takes its
# budgets from the same pins. Both log each reference and its arrival, and
# the flat session the pin that its own mean would give, so that the
# comparison reports the offset.
foreach name {BOUNDARY_REFERENCES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
set references_path $::env(BOUNDARY_REFERENCES)
set references [dict create]
if {$form eq "flat"} {
    if {![readable $references_path]} {
        stop "missing references $references_path of the hierarchical session"
    }
    set handle [open $references_path]
    foreach line [split [read $handle] \n] {
        if {[string trim $line] eq ""} {
            continue
        }
        if {[llength $line] != 2} {
            stop "unparsed reference line '$line' in $references_path"
        }
        dict set references {*}$line
    }
    close $handle
    if {[dict size $references] == 0} {
        stop "no reference in $references_path"
    }
}

set own_references [dict create]
proc boundary_reference {clock} {
    global form references own_references
    set words [at_mean_arrival $clock]
    set own none
    if {[set at [lsearch -exact $words -reference_pin]] >= 0} {
        set own [get_full_name [lindex $words [expr {$at + 1}]]]
    }
    dict set own_references $clock $own
    if {$form eq "hier"} {
        dict set references $clock $own
        return $words
    }
    if {![dict exists $references $clock]} {
        stop "no reference of the hierarchical session for $clock"
    }
    set name [dict get $references $clock]
    if {$name eq "none"} {
        return [list -clock $clock]
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        stop "reference $name of $clock is no pin of the flat form"
    }
    return [list -clock $clock -reference_pin $pin]
}

set sdc_path flow/sdc/covey_dbf.sdc
if {![readable $sdc_path]} {
    stop "missing $sdc_path"
}
set handle [open $sdc_path]
set sdc_text [read $handle]
close $handle
set replaced [regsub -all {\[at_mean_arrival } $sdc_text {[boundary_reference } sdc_text]
if {$replaced == 0} {
    stop "no at_mean_arrival in $sdc_path"
}
if {[catch {eval $sdc_text} message]} {
    stop "$sdc_path: $message"
}
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

puts [format "boundary_timing: %s loaded in %.0f s" $tag [seconds_since $started]]

# Each budget's reference, its clock arrival (latest rise, ns) and the pin
# that this form's own mean would give, with its arrival
proc pin_arrival {name} {
    if {$name eq "none"} {
        return none
    }
    set value [get_property [get_pins $name] arrival_max_rise]
    if {![string is double -strict $value]} {
        stop "no arrival at $name ($value)"
    }
    return [format %.4f $value]
}
if {[dict size $own_references] == 0} {
    stop "the constraints named no budget reference"
}
dict for {clock own} $own_references {
    if {![dict exists $references $clock]} {
        stop "no reference for $clock"
    }
    set used [dict get $references $clock]
    puts "BOUNDARY REFERENCE $clock $used [pin_arrival $used] $own [pin_arrival $own]"
}
if {$form eq "hier"} {
    set handle [open $references_path w]
    dict for {clock used} $references {
        puts $handle [list $clock $used]
    }
    close $handle
}

# ============================================================================
# Pin slack
# ============================================================================

# Worst slack in ns over every path group, or none. The path ends are freed
# by the next search, so they are read at once.
proc worst_slack {delay args} {
    set worst none
    foreach end [find_timing_paths {*}$args -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        set slack [expr {1e9 * [$end slack]}]
        if {$worst eq "none" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc slack_text {slack} {
    return [expr {$slack eq "none" ? "none" : [format %.4f $slack]}]
}

# A view's input pin is an endpoint of its setup and hold arcs, whereas
# in the tile's netlist the same paths run on to its registers
set skipped {clk_tile VDD VSS}
set timed   0
set queried [clock milliseconds]
foreach tile $tiles {
    set pins [get_pins -quiet $tile/*]
    if {$pins eq ""} {
        problem "$tile has no pins"
        continue
    }
    set by_name [dict create]
    foreach pin $pins {
        dict set by_name [get_full_name $pin] $pin
    }
    foreach name [lsort [dict keys $by_name]] {
        if {[file tail $name] in $skipped} {
            continue
        }
        set pin [dict get $by_name $name]
        set direction [get_property $pin direction]
        if {$direction eq "input" && $form eq "hier"} {
            set where -to
        } elseif {$direction in {input output}} {
            set where -through
        } else {
            problem "$name is of direction $direction"
            continue
        }
        set setup [worst_slack max $where $pin]
        set hold  [worst_slack min $where $pin]
        puts "BOUNDARY $name [slack_text $setup] [slack_text $hold]"
        incr timed
    }
}
puts [format "boundary_timing: %d pins timed in %.0f s" $timed [seconds_since $queried]]

# ============================================================================
# Verdict
# ============================================================================

if {$timed == 0} {
    problem "no tile pin timed"
}
if {$problems > 0} {
    puts "BOUNDARY FAIL $tag: $problems input or report problems"
    exit 1
}
puts "BOUNDARY END $tag $timed"
exit 0
