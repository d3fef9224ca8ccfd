# ----------------------------------------------------------------------------
# rebuffer_chains.tcl : runs of rebuffer cells that setup repair strings
# ----------------------------------------------------------------------------
#
# Setup repair can string rebuffer cells one after another on a side path
# and then give up on it. The placement stage (repair_place.tcl) and the
# clock tree stage (post_cts_top.tcl) strip such runs and repair once more.
# remove_buffers with no names would strip every buffer, so the callers call
# it only with a non-empty list.

proc is_rebuffer { inst } {
  return [string match rebuffer* [$inst getName]]
}

# Rebuffer cells in runs of at least four, each driving only the next
proc rebuffer_chain_members { } {
  set members {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![is_rebuffer $inst] } {
      continue
    }
    set run [list $inst]
    set current $inst
    while { 1 } {
      set loads {}
      foreach iterm [$current getITerms] {
        if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
          foreach load [[$iterm getNet] getITerms] {
            if { [$load isInputSignal] } {
              lappend loads [$load getInst]
            }
          }
        }
      }
      if { [llength $loads] != 1 || ![is_rebuffer [lindex $loads 0]] } {
        break
      }
      set current [lindex $loads 0]
      lappend run $current
    }
    if { [llength $run] >= 4 } {
      foreach member $run {
        lappend members [$member getName]
      }
    }
  }
  return [lsort -unique $members]
}
