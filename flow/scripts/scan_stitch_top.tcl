# ----------------------------------------------------------------------------
# scan_stitch_top.tcl : top chains, tile first on the tile chains
# ----------------------------------------------------------------------------

# The chains are stitched by location, so the top sum's scale copies go
# beside their products first
source [file join [file dirname [info script]] place_scale_top.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]

# scan_stitch.tcl runs a tile chain through the top's flops of that tile's
# clock and then into the tile, whose scan_out drives the port. The tile's
# scan_out port was then timed from the tile's own registers, which are
# clocked 1.5 ns after the mean arrival of the top's flops on that branch
# (run 029, -1.48 ns). Here the tile goes first, and the top's flops, whose
# last is a synchronizer's second stage, end the chain.

set block [ord::get_db_block]

foreach tile [$block getInsts] {
  if { [[$tile getMaster] getName] != "dbf_tile" } {
    continue
  }
  set tile_in  [$tile findITerm scan_in]
  set tile_out [$tile findITerm scan_out]
  set last_net [$tile_in getNet]
  set out_net  [$tile_out getNet]
  if { $last_net == "NULL" || $out_net == "NULL" } {
    utl::error FLW 926 "[$tile getName] scan pins are not connected"
  }

  # Port behind the tile's scan_out, through its port buffer if any
  set port "NULL"
  set net $out_net
  for { set step 0 } { $step < 4 && $port == "NULL" } { incr step } {
    if { [llength [$net getBTerms]] > 0 } {
      set port [lindex [$net getBTerms] 0]
      break
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]] } {
        set next [[[$iterm getInst] findITerm X] getNet]
      }
    }
    if { $next == "NULL" } {
      break
    }
    set net $next
  }
  if { $port == "NULL" } {
    utl::error FLW 927 "no scan_out port behind [$tile getName]/scan_out"
  }

  # Walk back from the tile's scan_in to the chain's first top flop
  set flops {}
  set net $last_net
  while { 1 } {
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    if { [[$inst getMaster] findMTerm SCD] == "NULL" } {
      break
    }
    set flops [linsert $flops 0 $inst]
    set net [[$inst findITerm SCD] getNet]
  }
  if { [llength $flops] == 0 } {
    utl::error FLW 928 "no top flops ahead of [$tile getName]/scan_in"
  }
  set chain_in $net

  # Tile first, then the top's flops, then the port through a new buffer
  move_pin $tile_in $chain_in
  move_pin [[lindex $flops 0] findITerm SCD] $out_net
  set port_old [$port getNet]
  $port disconnect
  remove_dead_drivers $port_old

  set name [$port getName]
  regsub -all {[\[\]]} $name _ name
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] ${name}buffer]
  set port_net [odb::dbNet_create $block ${name}port]
  [$buffer findITerm A] connect [[[lindex $flops end] findITerm Q] getNet]
  [$buffer findITerm X] connect $port_net
  $port connect $port_net
  set box [[lindex [$port getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  utl::info FLW 929 "[$port getName]: scan_in to [$tile getName], then [llength $flops] top flops ending on [[lindex $flops end] getName]"
}

# ============================================================================
# Scan input buffers
# ============================================================================

# A scan_in port that the RTL leaves unread gets no port buffer, and the
# stitch then puts the first flop's SCD on the port net (scan_in[5] in run
# 033). Such a port gets its buffer here.
foreach port [$block getBTerms] {
  if { ![string match scan_in* [$port getName]] } {
    continue
  }
  set port_net [$port getNet]
  set loads [$port_net getITerms]
  if { [llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]] } {
    continue
  }
  set name [$port getName]
  regsub -all {[\[\]]} $name _ name
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] ${name}buffer]
  set logic_net [odb::dbNet_create $block ${name}logic]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $logic_net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $logic_net
  set box [[lindex [$port getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  utl::info FLW 930 "[$port getName]: port buffer added ahead of [llength $loads] loads"
}

# ============================================================================
# Synchronizer pairs
# ============================================================================

# Each second stage is put beside its first stage, so that the tree builder
# clocks both from one leaf, and the net between them is kept from repair,
# so that no buffer lowers the synchronizer's settling time. Stages in the
# fixed root cluster are already placed side by side.
set pairs 0
foreach first [$block getInsts] {
  set name [$first getName]
  if { ![string match *stage1* $name] || [[$first getMaster] findMTerm CLK] == "NULL" } {
    continue
  }
  set second [$block findInst [string map {stage1 stage2} $name]]
  if { $second == "NULL" } {
    utl::error FLW 931 "no second stage for $name"
  }
  set between [[$first findITerm Q] getNet]
  if { [[$second findITerm D] getNet] != $between } {
    utl::error FLW 932 "$name does not drive [$second getName] on D"
  }
  $between setDoNotTouch 1
  if { [$second getPlacementStatus] ni {FIRM LOCKED COVER} } {
    lassign [$first getLocation] x y
    $second setLocation [expr { $x + [[$first getMaster] getWidth] }] $y
    $second setOrient [$first getOrient]
  }
  incr pairs
}
if { $pairs == 0 } {
  utl::error FLW 933 "no synchronizer pairs found"
}
utl::info FLW 934 "$pairs synchronizer stages placed beside their first stage, nets between them kept from repair"

global_connect
