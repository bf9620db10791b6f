source $::env(FLOW_DIR)/setup.tcl
read_db $build/7_placed.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

set db [ord::get_db]
set block [ord::get_db_block]

# THRESHOLD RECOVERY
# Placement repair lowers thresholds across the level while it chases the transmit lanes, which
# ideal clocks leave short. Each SLVT cell whose paths keep the margin goes back to LVT, then each
# LVT cell to regular VT, so that a path takes SLVT only where LVT does not serve. The margin
# covers what paths lose from placement to global route. Cells on no data path, such as the
# forwarding inverters, which the matched delay sizes, keep their threshold.
proc worst_pin_slack {inst} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      set slack [get_property [get_pins [$iterm getName]] slack_max]
      if {$slack ne "" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

proc candidates {from} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] || ![string match *_ASAP7_75t_$from $name] || [regexp {^(clkbuf|clkload|transmit_clock)} [$inst getName]]} {
      continue
    }
    lappend found [list $inst [worst_pin_slack $inst]]
  }
  return [lsort -real -decreasing -index 1 $found]
}

foreach {from to} {SL L L R} {
  set swapped 0
  set kept 0
  foreach entry [candidates $from] {
    lassign $entry inst slack
    if {$slack >= 1e29} {
      continue
    }
    if {$slack < $threshold_margin} {
      break
    }
    set master [$inst getMaster]
    set twin [$db findMaster [regsub "_$from\$" [$master getName] "_$to"]]
    if {$twin eq "NULL"} {
      continue
    }
    $inst swapMaster $twin
    if {[worst_pin_slack $inst] < $threshold_margin} {
      $inst swapMaster $master
      incr kept
    } else {
      incr swapped
    }
  }
  puts "threshold recovery $from to $to: $swapped cells swapped, $kept kept"
}

set counts {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt] && [[$inst getMaster] getType] ne "CORE_WELLTAP"} {
    dict incr counts $vt
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
puts [format "threshold shares: RVT %.1f%%, LVT %.1f%%, SLVT %.1f%%" \
  [expr {100.0 * [dict get $counts R] / $total}] [expr {100.0 * [dict get $counts L] / $total}] [expr {100.0 * [dict get $counts SL] / $total}]]
report_worst_slack -max

write_db $build/7_placed.odb
write_def $build/7_placed.def
