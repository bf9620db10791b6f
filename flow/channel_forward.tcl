source $::env(FLOW_DIR)/setup.tcl
read_db $build/$::env(FORWARD_INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set corner $::env(CORNER)
set stem [file rootname $::env(FORWARD_OUTPUT)]
source $::env(FLOW_DIR)/eco_common.tcl

# PARASITICS
# The sizes are chosen on global routes first, and chosen again as an ECO on the routed and
# extracted layout, where the lanes' wires come out slower than their estimate.
# The routed layout is read with the open extractor's parasitics, the same that sign-off
# extracts, because the router's own put the forwarded clock about 4 ps early against them.
set routed [expr {[llength [lmap net [$block getNets] {expr {[$net getWire] ne "NULL" ? $net : [continue]}}]] > 0}]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
if {$routed} {
  read_spef $::env(FORWARD_SPEF)
} else {
  global_route
  estimate_parasitics -global_routing
}

# The transmit path comes marked against repair from the clock tree step. The marks are lifted
# while its cells are sized here and set again before the database is written.
set marked_cells [lmap inst [$block getInsts] {expr {[$inst isDoNotTouch] ? $inst : [continue]}}]
set marked_nets [lmap net [$block getNets] {expr {[$net isDoNotTouch] ? $net : [continue]}}]
foreach object [concat $marked_cells $marked_nets] {
  $object setDoNotTouch 0
}
puts "transmit path: [llength $marked_cells] cells and [llength $marked_nets] nets marked"

proc output_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc swap {inst master} {
  global db
  if {[[$inst getMaster] getName] ne $master} {
    $inst swapMaster [$db findMaster $master]
  }
}

# Setup and hold slack at one transmit pin, and the worst of each over several.
proc lane_slacks {port} {
  set slacks {}
  foreach delay {max min} {
    lappend slacks [get_property [lindex [find_timing_paths -to [get_ports $port] -path_delay $delay] 0] slack]
  }
  return $slacks
}

proc worst_slacks {ports} {
  set setup 1e9
  set hold 1e9
  foreach port $ports {
    lassign [lane_slacks $port] s h
    set setup [expr {min($setup, $s)}]
    set hold [expr {min($hold, $h)}]
  }
  return [list $setup $hold]
}

# TRANSMIT PATH
# Each lane is its flop, its lane inverter and its pin. The forwarding cell is an inverter and
# the matched delay on the group's clock leaf.
set lanes {}
for {set g 0} {$g < 2} {incr g} {
  for {set lane 0} {$lane < 74} {incr lane} {
    set port "tsv_tx_data\[[expr {74 * $g + $lane}]\]"
    set inverter [output_driver [[$block findBTerm $port] getNet]]
    set flop [output_driver [[$inverter findITerm A] getNet]]
    if {![string match INV* [[$inverter getMaster] getName]] || ![string match SDFH* [[$flop getMaster] getName]]} {
      error "$port does not leave through a flop and a lane inverter"
    }
    lappend lanes [list $g $port $inverter]
  }
}

# CANDIDATES
# This session has one corner loaded, since with two the forwarded clock's latency mixes them.
# Each pairing of forwarding inverter and matched delay is timed over the group's lanes, and
# each lane inverter size on its own lane. On the routed layout the forwarding inverter keeps
# its size, because it sits on the clock leaf, whose route must not change.
set table [open $build/${stem}_$corner.tsv w]
for {set g 0} {$g < 2} {incr g} {
  set forward "g_transmit\[$g\].u_transmit_lanes.u_clock_forward"
  set invert [$block findInst $forward.u_invert]
  set delay [$block findInst $forward.u_delay]
  set original [list [[$invert getMaster] getName] [[$delay getMaster] getName]]
  set inverter_cells [expr {$routed ? [lindex $original 0] : $forward_inverter_cells}]
  set group_ports [lmap entry $lanes {expr {[lindex $entry 0] == $g ? [lindex $entry 1] : [continue]}}]
  foreach inverter_cell $inverter_cells {
    foreach delay_cell $forward_delay_cells {
      swap $invert $inverter_cell
      swap $delay $delay_cell
      puts $table [join [list group $g "$inverter_cell $delay_cell" {*}[worst_slacks $group_ports]] "\t"]
    }
  }
  swap $invert [lindex $original 0]
  swap $delay [lindex $original 1]
  puts $table [join [list original $g $original {*}[worst_slacks $group_ports]] "\t"]
}
foreach entry $lanes {
  lassign $entry g port inverter
  set original [[$inverter getMaster] getName]
  foreach cell $lane_inverter_cells {
    swap $inverter $cell
    puts $table [join [list lane $port $cell {*}[lane_slacks $port]] "\t"]
  }
  swap $inverter $original
  puts $table [join [list lane $port original {*}[lane_slacks $port]] "\t"]
}
close $table
if {$corner ne "slow"} {
  exit
}

# CHOICE
# A change of forwarding cells moves every lane of a group alike, so a lane's slack with any
# pairing is taken as its own slack with the present pairing, shifted by the group's change.
# Each group takes the pairing, and each lane the inverter, whose worst slack over setup and
# hold, at every corner, is best.
set shift {}
set lane_slack {}
set group_slack {}
foreach file [glob $build/${stem}_*.tsv] {
  set source [open $file]
  set rows [split [string trim [read $source]] "\n"]
  close $source
  set file_corner [file rootname [lindex [split [file tail $file] _] end]]
  foreach row $rows {
    lassign [split $row "\t"] kind key cell setup hold
    switch $kind {
      group {dict set group_slack $file_corner $key $cell [list $setup $hold]}
      original {dict set group_slack $file_corner $key original [list $setup $hold]}
      lane {dict set lane_slack $file_corner $key $cell [list $setup $hold]}
    }
  }
}
set corners [dict keys $group_slack]

set report [open $build/$stem.rpt w]
foreach c $corners {
  for {set g 0} {$g < 2} {incr g} {
    puts $report [format "lane group %d as read, %s: setup %.1f ps, hold %.1f ps" $g $c {*}[dict get $group_slack $c $g original]]
  }
}
set chosen {}
for {set g 0} {$g < 2} {incr g} {
  set group_ports [lmap entry $lanes {expr {[lindex $entry 0] == $g ? [lindex $entry 1] : [continue]}}]
  set best_pairing ""
  set best_least -1e9
  foreach pairing [dict keys [dict get $group_slack slow $g]] {
    if {$pairing eq "original"} {
      continue
    }
    set least 1e9
    set lane_choice {}
    foreach port $group_ports {
      set port_best -1e9
      foreach cell [concat original $lane_inverter_cells] {
        set port_least 1e9
        foreach c $corners {
          lassign [dict get $group_slack $c $g original] setup_then hold_then
          lassign [dict get $group_slack $c $g $pairing] setup_now hold_now
          lassign [dict get $lane_slack $c $port $cell] setup hold
          set port_least [expr {min($port_least, $setup + $setup_now - $setup_then, $hold + $hold_now - $hold_then)}]
        }
        if {$port_least > $port_best + ($cell eq "original" ? 0 : $resize_gain)} {
          set port_best $port_least
          dict set lane_choice $port $cell
        }
      }
      set least [expr {min($least, $port_best)}]
    }
    if {$least > $best_least} {
      set best_least $least
      set best_pairing $pairing
      dict set chosen $g [list $pairing $lane_choice]
    }
  }
  puts $report [format "lane group %d: forwarding %s, worst window slack %.1f ps over %s (estimate)" $g $best_pairing $best_least $corners]
}

if {$routed} {
  global_route -start_incremental
}
set states [cell_states]
set resized 0
for {set g 0} {$g < 2} {incr g} {
  lassign [dict get $chosen $g] pairing lane_choice
  set forward "g_transmit\[$g\].u_transmit_lanes.u_clock_forward"
  swap [$block findInst $forward.u_invert] [lindex $pairing 0]
  swap [$block findInst $forward.u_delay] [lindex $pairing 1]
  foreach entry $lanes {
    lassign $entry lane_group port inverter
    if {$lane_group == $g && [dict get $lane_choice $port] ne "original"} {
      if {[[$inverter getMaster] getName] ne [dict get $lane_choice $port]} {
        incr resized
      }
      swap $inverter [dict get $lane_choice $port]
    }
  }
}
puts $report "lane inverters resized: $resized"
foreach object [concat $marked_cells $marked_nets] {
  $object setDoNotTouch 1
}
detailed_placement
check_placement

# ROUTES OF THE CHANGED CELLS
# The next round, or sign-off, reads the result on fresh parasitics.
if {$routed} {
  puts $report "nets routed again: [route_changed $states $build/${stem}_drc.rpt]"
} else {
  global_route
}
close $report

write_db $build/$::env(FORWARD_OUTPUT)
write_def $build/$stem.def
