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

# SYNCHRONIZERS
# A synchronizer's stages are kept off both ends of a chain. The first stage is found by its
# name in the synchronizer wrapper, the second as the flop that reads it, through an inverter
# where synthesis kept the polarity so.
set synchronizer_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || ![string match *.first_stage* [$inst getName]]} {
    continue
  }
  dict set synchronizer_flops $inst 1
  set readers [lmap iterm [[[$inst findITerm QN] getNet] getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
  foreach reader $readers {
    if {[string match INV* [[$reader getMaster] getName]]} {
      foreach iterm [[[$reader findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "D"} {
          dict set synchronizer_flops [$iterm getInst] 1
        }
      }
    } elseif {[$reader findITerm D] ne "NULL" && [[$reader findITerm D] getNet] eq [[$inst findITerm QN] getNet]} {
      dict set synchronizer_flops $reader 1
    }
  }
}
puts "synchronizer flops kept off chain ends: [dict size $synchronizer_flops]"

proc fit_for_end {inst} {
  global synchronizer_flops
  set net [[$inst findITerm QN] getNet]
  if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
    return 0
  }
  return [expr {![dict exists $synchronizer_flops $inst]}]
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

# A scan output that the RTL tied off is moved onto its chain, and the buffers and tie cell
# that drove it go once nothing else reads them.
proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

proc drive_port {name net} {
  global block
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
  }
  while {$old ne "NULL" && ![has_loads $old]} {
    set source [driver $old]
    set upstream "NULL"
    if {$source ne ""} {
      set inst [$source getInst]
      if {![regexp {^(BUF|TIE)} [[$inst getMaster] getName]]} {
        break
      }
      set input [$inst findITerm A]
      if {$input ne "NULL"} {
        set upstream [$input getNet]
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $old
    set old $upstream
  }
  $bterm connect $net
}

# Every scan port meets a buffer of its own, placed beside the pin or the chain's last flop.
proc buffer_net {net name location} {
  global block
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
  set output [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $output
}

proc inside_core {location} {
  global block
  set core [$block getCoreArea]
  lassign $location x y
  return [list [expr {max([$core xMin], min([$core xMax] - 1000, $x))}] [expr {max([$core yMin], min([$core yMax] - 1000, $y))}]]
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
    if {[fit_for_end [lindex $members $i]]} {
      break
    }
  }
  set members [concat [lreplace $members $i $i] [list [lindex $members $i]]]
  for {set i 0} {$i < [llength $members] - 1} {incr i} {
    if {[fit_for_end [lindex $members $i]]} {
      break
    }
  }
  set members [concat [list [lindex $members $i]] [lreplace $members $i $i]]

  set pin [[$block findBTerm "scan_in\[$chain\]"] getBBox]
  set previous [buffer_net [net_of_port "scan_in\[$chain\]"] scan_in_buffer_$chain \
    [inside_core [list [$pin xMin] [$pin yMin]]]]
  foreach inst $members {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [output_net $inst]
    puts $report "$chain\t$port\t[$inst getName]"
  }
  drive_port "scan_out\[$chain\]" [buffer_net $previous scan_out_buffer_$chain [location [lindex $members end]]]
  puts "scan chain $chain on $port: [llength $members] flops"
}
close $report

write_db $build/6_stitched.odb
write_def $build/6_stitched.def
write_verilog $build/6_stitched.v
