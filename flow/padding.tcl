# Hold cells that the shift padding step of release 1.1 added. In the channel they are the hold
# buffers between the receive lane ports and their capture flops, where func repair put none. At
# the top they are the hold cells marked against repair, which only that step marks there.
proc shift_padding {} {
  set block [ord::get_db_block]
  set padding {}
  if {$::env(LEVEL) eq "channel"} {
    set nets {}
    foreach bterm [$block getBTerms] {
      if {[string match tsv_rx_data* [$bterm getName]]} {
        lappend nets [$bterm getNet]
      }
    }
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![regexp {^BUF} [[$inst getMaster] getName]]} {
          continue
        }
        if {[string match hold* [$inst getName]]} {
          lappend padding $inst
        }
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  } else {
    foreach inst [$block getInsts] {
      if {[string match hold* [$inst getName]] && [$inst isDoNotTouch]} {
        lappend padding $inst
      }
    }
  }
  return [lsort -unique $padding]
}

# Groups the padding into chains, each a run of padding cells that drive one another, named by
# their cells from the first.
proc padding_chains {padding} {
  set member {}
  foreach inst $padding {
    dict set member $inst 1
  }
  set chains {}
  foreach inst $padding {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [dict exists $member [$driver getInst]]} {
      continue
    }
    set chain [list $inst]
    while 1 {
      set next {}
      foreach iterm [[[[lindex $chain end] findITerm Y] getNet] getITerms] {
        if {![$iterm isOutputSignal] && [dict exists $member [$iterm getInst]]} {
          lappend next [$iterm getInst]
        }
      }
      if {[llength $next] != 1} {
        break
      }
      lappend chain [lindex $next 0]
    }
    lappend chains $chain
  }
  return $chains
}
