source $::env(FLOW_DIR)/setup.tcl
read_db $build/11_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
source $::env(FLOW_DIR)/eco_common.tcl
source $::env(FLOW_DIR)/sram_clock_check.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

set block [ord::get_db_block]

# OWN SRAM CLOCK BUFFERS
# Every SRAM clock pin of the grade's top must arrive inside the range of the top's flip-flops at
# SS and at FF (release 2.1's target, which the own checks judge on the final layout). On this
# session's extraction of the routed top, a pin less than sram_clock_margin inside that range at
# either corner takes the size and threshold of its own buffer that keeps it the margin inside at
# both corners with the least change of its SS arrival, or, where none does, the one that gives it
# the most room. No other cell changes. The post-route repair comes next, so that hold at the SRAM
# pins is judged on the new clocks. The margin covers the repair's and the fill's changes and the
# two extractions: the own check reads the final layout's extraction (flow/extract.tcl), which
# puts every arrival some ps later than this session's, but on the first layout each pin lay within
# 0.7 ps of where this stage placed it against the range.
set sram_clock_margin 1.0
set sram_clock_slew_limit 60.0
set own_buffer_sizes {}
foreach vt {SL L R} {
  foreach size {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24} {
    lappend own_buffer_sizes ${size}_ASAP7_75t_$vt
  }
}

define_process_corner -ext_model_index 0 X
read_extracted $build/12_clocks_before.spef

# A register's late clock arrival at one corner is the capture clock's arrival on the hold path that
# ends at one of its data pins, since the session holds both corners. An SRAM is read at its clock
# enable.
proc capture_arrival {path} {
  return [sta::time_sta_ui [$path target_clk_arrival]]
}

proc sram_arrival {ram corner} {
  set path [lindex [find_timing_paths -corner $corner -to [get_pins [$ram getName]/ce_in] -path_delay min] 0]
  if {$path eq ""} {
    error "SRAM [$ram getName]: no hold path to ce_in at $corner"
  }
  return [capture_arrival $path]
}

# The pin's slew in the session's time unit, ps, at the slower corner.
proc sram_slew {ram} {
  return [get_property [get_pins [$ram getName]/clk] slew_max]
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
    if {[llength $arrivals] == 0} {
      error "no flip-flop of the top timed at $corner"
    }
    dict set ranges $corner [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    puts [format "top flip-flops at %s: %d of %d timed at D, earliest %.1f ps, latest %.1f ps" $corner \
      [llength $arrivals] [llength $data] {*}[dict get $ranges $corner]]
  }
  return $ranges
}

# The least distance, over both corners, from the pin to the nearer end of the flip-flops' range;
# negative when the pin lies outside.
proc room {ram ranges} {
  set least ""
  foreach corner $::env(CORNERS) {
    lassign [dict get $ranges $corner] earliest latest
    set arrival [sram_arrival $ram $corner]
    set distance [expr {min($arrival - $earliest, $latest - $arrival)}]
    if {$least eq "" || $distance < $least} {
      set least $distance
    }
  }
  return $least
}

proc arrivals {ram} {
  return [join [lmap corner $::env(CORNERS) {format "%.1f ps at %s" [sram_arrival $ram $corner] $corner}] ", "]
}

set rams [lmap inst [$block getInsts] {expr {[string match fakeram* [[$inst getMaster] getName]] ? $inst : [continue]}}]
if {[llength $rams] == 0} {
  error "no SRAM in the top"
}
set ranges [flop_ranges]
set slow [lindex $::env(CORNERS) 0]
global_route -start_incremental
set states [cell_states]
set resized 0
foreach ram $rams {
  set buffer [$block findInst [$ram getName]_clock_buffer]
  if {$buffer eq "NULL"} {
    error "SRAM [$ram getName]: no own clock buffer [$ram getName]_clock_buffer"
  }
  set before [arrivals $ram]
  if {[room $ram $ranges] >= $sram_clock_margin} {
    puts [format "SRAM %s: clock pin at %s, %.1f ps inside, kept" [$ram getName] $before [room $ram $ranges]]
    continue
  }
  set original [[$buffer getMaster] getName]
  set start [sram_arrival $ram $slow]
  set start_room [room $ram $ranges]
  set best ""
  set widest [list $original $start_room]
  foreach size $own_buffer_sizes {
    if {[[ord::get_db] findMaster $size] eq "NULL"} {
      continue
    }
    replace_cell [get_cells [$buffer getName]] $size
    set inside [room $ram $ranges]
    set change [expr {abs([sram_arrival $ram $slow] - $start)}]
    set slew [sram_slew $ram]
    puts [format "  %s: %.1f ps inside, SS arrival changed %.1f ps, worst slew %.1f ps" $size $inside $change $slew]
    if {$slew > $sram_clock_slew_limit} {
      continue
    }
    if {$inside >= $sram_clock_margin && ($best eq "" || $change < [lindex $best 1])} {
      set best [list $size $change]
    }
    if {$inside > [lindex $widest 1]} {
      set widest [list $size $inside]
    }
  }
  if {$best eq ""} {
    set best $widest
    puts [format "SRAM %s: no size of its own buffer keeps the pin %.1f ps inside; the most room, %.1f ps, is %s's" \
      [$ram getName] $sram_clock_margin [lindex $widest 1] [lindex $widest 0]]
  }
  replace_cell [get_cells [$buffer getName]] [lindex $best 0]
  if {[lindex $best 0] ne $original} {
    incr resized
  }
  puts "SRAM [$ram getName]: clock pin at $before; own buffer $original -> [lindex $best 0], [arrivals $ram]"
}

# The resized buffers are legalized with every other cell locked, and the nets that meet them are
# routed again.
if {$resized} {
  set statuses [lmap inst [$block getInsts] {list $inst [$inst getPlacementStatus]}]
  foreach entry $statuses {
    lassign $entry inst status
    if {![string match *_clock_buffer [$inst getName]] && $status ni {NONE UNPLACED}} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach entry $statuses {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
  check_placement
  puts "own SRAM clock buffers resized: $resized, nets routed again: [route_changed $states $build/12_clocks_drc.rpt]"
} else {
  global_route -end_incremental
  puts "own SRAM clock buffers resized: 0"
}
check_sram_clock_gates $block

# REPORT
# The pins on the new routes' parasitics.
read_extracted $build/12_clocks.spef
set ranges [flop_ranges]
foreach ram $rams {
  puts [format "SRAM %s: own buffer %s, clock pin at %s, %.1f ps inside" [$ram getName] \
    [[[$block findInst [$ram getName]_clock_buffer] getMaster] getName] [arrivals $ram] [room $ram $ranges]]
}
report_worst_slack -max
report_worst_slack -min

write_db $build/12_clocks.odb
write_def $build/12_clocks.def
