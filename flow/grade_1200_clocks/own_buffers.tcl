source $::env(FLOW_DIR)/setup.tcl
read_db $build/14_moved.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
source $::env(FLOW_DIR)/sram_clock_check.tcl
source [file dirname [info script]]/common.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $build/14_moved.spef
}

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

set block [ord::get_db_block]

# OWN BUFFERS
# On the moved clocks' extracted wires, an SRAM pin that arrives outside the range of the top's
# flip-flops at either corner takes the size of its own buffer that keeps it inside at both and
# brings it nearest the flip-flops' mean at SS. No other buffer changes.
# The late clock arrival at a register at one corner is the capture clock's arrival on the hold path
# that ends at one of its data pins, since the session holds both corners.
proc capture_arrival {path} {
  return [sta::time_sta_ui [$path target_clk_arrival]]
}

proc clock_arrival {pin corner} {
  set data [get_pins [get_full_name [get_property $pin instance]]/ce_in]
  return [capture_arrival [lindex [find_timing_paths -corner $corner -to $data -path_delay min] 0]]
}

proc flop_ranges {} {
  set data {}
  foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    set cell [get_property $pin instance]
    if {[regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
      lappend data [get_pins [get_full_name $cell]/D]
    }
  }
  set ranges {}
  foreach corner $::env(CORNERS) {
    set arrivals [lmap path [find_timing_paths -corner $corner -to $data -path_delay min -group_path_count 100000 \
      -endpoint_path_count 1] {capture_arrival $path}]
    dict set ranges $corner [list [tcl::mathfunc::min {*}$arrivals] \
      [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [tcl::mathfunc::max {*}$arrivals]]
    puts [format "top flip-flops at %s: %d of %d timed at D, earliest %.1f ps, mean %.1f ps, latest %.1f ps" $corner \
      [llength $arrivals] [llength $data] {*}[dict get $ranges $corner]]
  }
  return $ranges
}

proc inside {pin ranges} {
  foreach corner $::env(CORNERS) {
    lassign [dict get $ranges $corner] earliest mean latest
    set arrival [clock_arrival $pin $corner]
    if {$arrival < $earliest || $arrival > $latest} {
      return 0
    }
  }
  return 1
}

proc arrivals {pin} {
  return [join [lmap corner $::env(CORNERS) {format "%.1f ps at %s" [clock_arrival $pin $corner] $corner}] ", "]
}

set ranges [flop_ranges]
global_route -start_incremental
set slow [lindex $::env(CORNERS) 0]
set sizes {BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set resized {}
foreach ram [$block getInsts] {
  if {![string match fakeram* [[$ram getMaster] getName]]} {
    continue
  }
  set pin [get_pins [$ram getName]/clk]
  set buffer [$block findInst [$ram getName]_clock_buffer]
  if {[inside $pin $ranges]} {
    puts "SRAM [$ram getName]: clock pin at [arrivals $pin], inside"
    continue
  }
  set before [arrivals $pin]
  set original [[$buffer getMaster] getName]
  set mean [lindex [dict get $ranges $slow] 1]
  set best ""
  foreach size $sizes {
    replace_cell [get_cells [$buffer getName]] $size
    set distance [expr {abs([clock_arrival $pin $slow] - $mean)}]
    if {[inside $pin $ranges] && ($best eq "" || $distance < [lindex $best 1])} {
      set best [list $size $distance]
    }
  }
  if {$best eq ""} {
    replace_cell [get_cells [$buffer getName]] $original
    puts "SRAM [$ram getName]: clock pin at $before, outside, and no size of its own buffer brings it inside"
    continue
  }
  replace_cell [get_cells [$buffer getName]] [lindex $best 0]
  lappend resized $buffer
  puts "SRAM [$ram getName]: clock pin at $before, outside; own buffer $original -> [lindex $best 0], [arrivals $pin]"
}

# The resized buffers are legalized with every other cell locked, and their nets routed again. Fill
# comes out for the room, and goes back in the last stage.
if {[llength $resized]} {
  remove_fillers
  set statuses [lmap inst [$block getInsts] {list $inst [$inst getPlacementStatus]}]
  foreach entry $statuses {
    lassign $entry inst status
    if {$inst ni $resized && $status ni {NONE UNPLACED}} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach entry $statuses {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
  check_placement
  set nets {}
  foreach buffer $resized {
    foreach iterm [$buffer getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        lappend nets $net
      }
    }
  }
  route_nets $nets $build/14_clocks_drc.rpt
}
puts "own buffers resized: [llength $resized]"
check_sram_clock_gates $block

write_db $build/14_clocks.odb
write_def $build/14_clocks.def
