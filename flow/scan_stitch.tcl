source $::env(FLOW_DIR)/setup.tcl
read_db $build/5_global.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The clock port behind a clock pin, through buffers, inverters and clock gates.
proc clock_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set iterm [driver $net]
    if {$iterm eq ""} {
      return ""
    }
    set inst [$iterm getInst]
    set next "NULL"
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  return ""
}

# SCAN FLOPS BY DOMAIN
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  dict lappend domains $port $inst
}
dict for {port flops} $domains {
  puts "scan domain $port: [llength $flops] flops"
}

# A synchronizer's first stage reads a flop of another domain straight from its QN.
proc first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set source [driver $net]
  if {$source eq "" || ![string match SDFH* [[[$source getInst] getMaster] getName]]} {
    return 0
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  return [expr {$clock ne [clock_port [[[$source getInst] findITerm CLK] getNet]]}]
}

proc fit_to_end {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
    return 0
  }
  return [expr {![first_stage $inst]}]
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Bands of 2.7 um are walked east and west in turn.
proc snake_order {flops} {
  global dbu
  set band [expr {int(2.7 * $dbu)}]
  set keyed {}
  foreach inst $flops {
    lassign [location $inst] x y
    set strip [expr {$y / $band}]
    set key [expr {$strip % 2 ? -$x : $x}]
    lappend keyed [list $strip $key $inst]
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  return [lmap item $ordered {lindex $item 2}]
}

proc net_of_port {name} {
  global block
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  global block
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# A scan output that the RTL tied off is moved onto the chain's last QN net, and its tie cell goes.
proc drive_port {name net} {
  global block
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    if {[llength [$old getBTerms]] == 0} {
      set loads 0
      foreach iterm [$old getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach iterm [$old getITerms] {
          set inst [$iterm getInst]
          $iterm disconnect
          if {[string match TIE* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
          }
        }
        odb::dbNet_destroy $old
      }
    }
  }
  $bterm connect $net
}

# CHAINS
set chain_limit [expr {[info exists ::env(SCAN_CHAIN_LIMIT)] ? $::env(SCAN_CHAIN_LIMIT) : 700}]
set chain_count {}
foreach {chain port} $scan_chains {
  dict incr chain_count $port
}
set report [open $build/scan_chains.txt w]
set taken {}
foreach {chain port} $scan_chains {
  set flops [snake_order [dict get $domains $port]]
  set share [dict get $chain_count $port]
  dict incr taken $port
  set index [dict get $taken $port]
  set first [expr {($index - 1) * [llength $flops] / $share}]
  set last [expr {$index * [llength $flops] / $share - 1}]
  set members [lrange $flops $first $last]
  if {[llength $members] > $chain_limit} {
    error "scan chain $chain holds [llength $members] flops, over $chain_limit"
  }

  for {set i [expr {[llength $members] - 1}]} {$i >= 0} {incr i -1} {
    if {[fit_to_end [lindex $members $i]]} {
      break
    }
  }
  set members [concat [lreplace $members $i $i] [list [lindex $members $i]]]

  set previous [net_of_port "scan_in\[$chain\]"]
  foreach inst $members {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [output_net $inst]
    puts $report "$chain\t$port\t[$inst getName]"
  }
  drive_port "scan_out\[$chain\]" $previous
  puts "scan chain $chain on $port: [llength $members] flops"
}
close $report

write_db $build/6_stitched.odb
write_def $build/6_stitched.def
write_verilog $build/6_stitched.v
