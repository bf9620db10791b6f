source $::env(FLOW_DIR)/eco_setup.tcl
set block [ord::get_db_block]

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

global_route -start_incremental
set rerouted {}

# SHIFT PADDING
set padding [shift_padding]
set removed 0
foreach chain [removable_chains [padding_chains $padding]] {
  incr removed [llength $chain]
  lappend rerouted [remove_chain $chain]
}
puts "shift padding: $removed of [llength $padding] cells removed"

# ROOM FOR THE CLOCK GATES
# Each gate takes the run of fill nearest to its SRAM's clock buffer that is wide enough for it, in
# the buffer's row or the rows next to it, so that no other cell moves.
proc fill_room {block box width} {
  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {abs([$row_box yMin] - [$box yMin]) <= 2 * [$row_box dy]} {
      dict set rows [$row_box yMin] {}
    }
  }
  set reach [expr {20 * $width}]
  foreach inst [$block getInsts] {
    set filler [$inst getBBox]
    if {[[$inst getMaster] getType] eq "CORE_SPACER" && [dict exists $rows [$filler yMin]] &&
        [$filler xMin] > [$box xMin] - $reach && [$filler xMax] < [$box xMax] + $reach} {
      dict lappend rows [$filler yMin] [list [$filler xMin] [$filler xMax] $inst]
    }
  }
  set best ""
  dict for {y fillers} $rows {
    set run {}
    foreach filler [lsort -integer -index 0 $fillers] {
      lassign $filler x_min x_max
      if {[llength $run] && [lindex $run end 1] != $x_min} {
        set run {}
      }
      lappend run $filler
      set x_start [lindex $run 0 0]
      while {[llength $run] > 1 && $x_max - [lindex $run 1 0] >= $width} {
        set run [lrange $run 1 end]
        set x_start [lindex $run 0 0]
      }
      if {$x_max - $x_start >= $width} {
        set distance [expr {abs($x_start - [$box xMax]) + abs($y - [$box yMin])}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $x_start $y [lmap entry $run {lindex $entry 2}]]
        }
      }
    }
  }
  if {$best eq ""} {
    error "no room for a clock gate near [$box xMin] [$box yMin]"
  }
  return [lrange $best 1 end]
}

set gate_master [[ord::get_db] findMaster ICGx1_ASAP7_75t_R]
set rams [lmap inst [$block getInsts] {
  expr {[string match fakeram* [[$inst getMaster] getName]] ? $inst : [continue]}
}]
set rooms {}
foreach ram $rams {
  set box [[$block findInst [$ram getName]_clock_buffer] getBBox]
  lassign [fill_room $block $box [$gate_master getWidth]] x y fillers
  set orient [[lindex $fillers 0] getOrient]
  foreach filler $fillers {
    odb::dbInst_destroy $filler
  }
  dict set rooms $ram [list $x $y $orient]
}

# Cells that stand now are locked while the new ones are legalized, and get their status back after.
set statuses [lmap inst [$block getInsts] {list $inst [$inst getPlacementStatus]}]

# SRAM CLOCK GATES
# Each gate drives its SRAM's own clock buffer and takes its clock one level up the tree, from the
# input of the leaf buffer that fed that buffer, which gives back the gate's own delay. Its test
# enable is the scan enable net of the nearest scan flop.
set scan_flops [lmap inst [$block getInsts] {
  expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]}
}]
set gates {}
foreach ram $rams {
  set wrapper [string range [$ram getName] 0 end-[string length .u_macro]]
  set buffer [$block findInst [$ram getName]_clock_buffer]
  set leaf [[[[$buffer findITerm A] getNet] getFirstOutput] getInst]
  set clock_net [[$leaf findITerm A] getNet]
  set enable_net [[$ram findITerm ce_in] getNet]

  lassign [center [$buffer getBBox]] x y
  set nearest ""
  foreach flop $scan_flops {
    lassign [center [$flop getBBox]] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 1]} {
      set nearest [list $flop $distance]
    }
  }
  set test_net [[[lindex $nearest 0] findITerm SE] getNet]

  set gate [odb::dbInst_create $block $gate_master $wrapper.u_clock_gate.u_cell]
  set gated_net [odb::dbNet_create $block $wrapper.gated_clk]
  $gated_net setSigType CLOCK
  set buffer_input [$buffer findITerm A]
  lappend rerouted [$buffer_input getNet]
  $buffer_input disconnect
  $buffer_input connect $gated_net
  [$gate findITerm GCLK] connect $gated_net
  [$gate findITerm CLK] connect $clock_net
  [$gate findITerm ENA] connect $enable_net
  [$gate findITerm SE] connect $test_net
  lappend rerouted $gated_net $clock_net $enable_net $test_net
  lassign [dict get $rooms $ram] x y orient
  $gate setOrient $orient
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  lappend gates $gate
  puts [format "clock gate %s: clock from %s (input of %s), test enable %s" [$gate getName] [$clock_net getName] \
    [$leaf getName] [$test_net getName]]
}
global_connect

# LEGALIZATION
foreach entry $statuses {
  lassign $entry inst status
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach entry $statuses {
  lassign $entry inst status
  $inst setPlacementStatus $status
}
foreach gate $gates {
  puts [format "clock gate %s at %s" [$gate getName] [$gate getLocation]]
}
check_placement

# ROUTING
route_again $rerouted $build/eco_drc.rpt

source $::env(FLOW_DIR)/eco_finish.tcl

# SRAM CLOCK ARRIVAL
foreach gate $gates {
  set ram [string map {.u_clock_gate.u_cell .u_macro} [$gate getName]]
  puts [format "%s: latest clock arrival %.1f ps" $ram [get_property [get_pins $ram/clk] arrival_max_rise]]
}
