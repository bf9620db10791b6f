# LANES
# The receive and transmit lanes, from each tsv_rx_data port to its first register or block pin and
# from each block's transmit pin to its tsv_tx port, keep every cell that they have.
proc lane_nets {block} {
  set nets [receive_lane_nets $block]
  foreach port [$block getBTerms] {
    if {![string match tsv_tx* [$port getName]]} {
      continue
    }
    set net [$port getNet]
    while {$net ne "NULL"} {
      lappend nets $net
      set next "NULL"
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal] && ![$master isBlock] &&
            [set input [[$iterm getInst] findITerm A]] ne "NULL"} {
          set next [$input getNet]
        }
      }
      set net $next
    }
  }
  return $nets
}

# ROUTING
# Takes out the wires of the given nets, ends the incremental global route that the caller started
# ahead of its edits, and routes them again. Every detailed route here runs through the grade's
# own detailed_route procedure (flow/grade_1200/setup.tcl), which starts the route on M2. Returns
# the number of nets whose wires were taken out.
proc route_nets {nets drc} {
  global signal_layers
  set count 0
  foreach net [lsort -unique $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $drc -bottom_routing_layer M1 \
    -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
  return $count
}
