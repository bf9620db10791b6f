source $::env(RELEASE_FLOW_DIR)/setup.tcl

# HOLD DELAY CELLS
# From the clock tree on, hold repair may take the kit's delay cells, which give more delay for
# their area than the buffers that it takes otherwise. Earlier steps would take them as port and
# repair buffers, so they stay barred there, as do the other weak cells throughout.
if {[info exists ::env(HOLD_DELAY_CELLS)]} {
  set dont_use [lsearch -all -inline -not -exact $dont_use {*xp*_ASAP7*}]
  foreach name [lsort -unique [lmap cell [get_lib_cells *xp*_ASAP7*] {get_name $cell}]] {
    if {![string match HB* $name]} {
      lappend dont_use $name
    }
  }
}

# ROUTING FROM M2
# The grade's detailed routes start on M2, as the kit's stock flow does. With M1 open, the router
# drew an M1 wire along a cell's pin between two of its own vias, off the pin's centre line, which
# broke V0.M1.AUX.3 at sign-off in the channel's first route. Every detailed route of the grade runs
# through this procedure, the release scripts' included.
set bottom_routing_layer M2

if {[info commands flow_detailed_route] eq ""} {
  rename detailed_route flow_detailed_route
  proc detailed_route {args} {
    set at [lsearch -exact $args -bottom_routing_layer]
    if {$at >= 0} {
      lset args [expr {$at + 1}] $::bottom_routing_layer
    }
    return [flow_detailed_route {*}$args]
  }
}

# HOLD ON BRANCHES
# Hold repair sets its delay cell at the driver of a failing path, on a net that may also carry a
# setup-critical path to an endpoint that never needed the delay: trial 2 put a 50 ps cell on the
# first net of the counter engines' worst setup path for an SRAM data pin. Every hold repair of the
# grade runs through this procedure. A new delay cell whose worst setup path has less than
# hold_stem_limit of slack, to an endpoint whose hold through the cell keeps the margin without it,
# is taken out. Its input net is then kept from further buffering while repair runs again, so that
# the delay moves down the fanout to the branch of the endpoint that needs it. The marks are
# lifted at the end.
set hold_stem_limit 100
set hold_stem_rounds 4

if {[info commands flow_repair_timing] eq ""} {
  rename repair_timing flow_repair_timing
  proc repair_timing {args} {
    if {"-hold" in $args} {
      return [repair_hold_on_branches $args]
    }
    return [flow_repair_timing {*}$args]
  }
}

proc hold_cell_delay {name} {
  set delay 0
  foreach edge {rise fall} {
    set in [get_property [get_pins $name/A] arrival_min_$edge]
    set out [get_property [get_pins $name/Y] arrival_min_$edge]
    if {$in ne "" && $out ne ""} {
      set delay [expr {max($delay, $out - $in)}]
    }
  }
  return $delay
}

# RECEIVE LANES
# Every receive lane keeps about 100 ps of hold in func at both corners, yet repair at global
# route set delay cells on a dozen lanes of lane group 0, whose arrivals then spread over 66 ps
# against the 50 ps allowed. The lanes' nets, from each tsv_rx_data port through any buffer to the
# first register or block pin, are held from hold repair.
proc receive_lane_nets {block} {
  set nets {}
  foreach port [$block getBTerms] {
    if {![string match tsv_rx_data* [$port getName]]} {
      continue
    }
    set net [$port getNet]
    while {$net ne "NULL"} {
      lappend nets $net
      set next "NULL"
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && ![$master isBlock] && [llength [lmap pin [$master getMTerms] {
            expr {[$pin getSigType] eq "SIGNAL" ? $pin : [continue]}}]] == 2} {
          set next [[lindex [lmap out [[$iterm getInst] getITerms] {expr {[$out isOutputSignal] ? $out : [continue]}}] 0] getNet]
        }
      }
      set net $next
    }
  }
  return $nets
}

proc repair_hold_on_branches {arguments} {
  set block [ord::get_db_block]
  set lanes {}
  foreach net [receive_lane_nets $block] {
    if {![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend lanes $net
    }
  }
  set margin 0
  set at [lsearch -exact $arguments -hold_margin]
  if {$at >= 0} {
    set margin [lindex $arguments [expr {$at + 1}]]
  }
  set known [dict create]
  foreach inst [$block getInsts] {
    dict set known [$inst getName] 1
  }
  flow_repair_timing {*}$arguments
  set marked {}
  set moved 0
  for {set round 1} {$round <= $::hold_stem_rounds} {incr round} {
    set stems {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $known $name] || ![string match hold* $name]} {
        continue
      }
      set output [get_pins $name/Y]
      set setup [get_property $output slack_max]
      if {$setup eq "" || $setup >= $::hold_stem_limit} {
        continue
      }
      set setup_path [lindex [find_timing_paths -through $output -path_delay max] 0]
      set hold_path [lindex [find_timing_paths -through $output -path_delay min] 0]
      if {$setup_path eq "" || $hold_path eq ""} {
        continue
      }
      set endpoint [get_property $setup_path endpoint]
      if {[get_full_name $endpoint] eq [get_full_name [get_property $hold_path endpoint]]} {
        continue
      }
      set through [lindex [find_timing_paths -through $output -to $endpoint -path_delay min] 0]
      if {$through eq ""} {
        continue
      }
      set endpoint_hold [get_property $through slack]
      set delay [hold_cell_delay $name]
      if {$endpoint_hold - $delay >= $margin} {
        set net [[$inst findITerm A] getNet]
        set driver [lindex [lmap iterm [$net getITerms] {
          expr {[$iterm isOutputSignal] ? [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]] : [continue]}
        }] 0]
        if {$driver eq ""} {
          set driver [list "" [[lindex [$net getBTerms] 0] getName]]
        }
        lappend stems [list $name $driver]
        puts [format "hold on branches, round %d: %s (%.1f ps) leaves the stem of a path with %.1f ps of setup slack to %s, which keeps %.1f ps of hold without it" \
          $round $name $delay $setup [get_full_name $endpoint] [expr {$endpoint_hold - $delay}]]
      }
    }
    if {[llength $stems] == 0} {
      break
    }
    remove_buffers {*}[lmap stem $stems {lindex $stem 0}]
    incr moved [llength $stems]
    foreach stem $stems {
      lassign [lindex $stem 1] driver pin
      if {$driver eq ""} {
        set net [[$block findBTerm $pin] getNet]
      } elseif {[set inst [$block findInst $driver]] ne "NULL"} {
        set net [[$inst findITerm $pin] getNet]
      } else {
        continue
      }
      if {$net ne "NULL" && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend marked $net
      }
    }
    flow_repair_timing {*}$arguments
  }
  foreach net [concat $marked $lanes] {
    $net setDoNotTouch 0
  }
  puts "hold on branches: $moved delay cells taken off setup-critical stems, [llength $marked] stems kept free of them, [llength $lanes] receive lane nets held"
}
