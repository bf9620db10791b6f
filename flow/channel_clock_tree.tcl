source $::env(FLOW_DIR)/setup.tcl
read_db $build/7_placed.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
source $::env(FLOW_DIR)/reports.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Sets an instance on the free sites nearest to a point (um) and holds it there, so that legalizing
# the cells around it cannot move it. Legalized with the rest, one transmit leaf went 12 um east
# of its place in the crowded west edge, and its wire back to the flops broke the clock slew limit.
proc hold_on_free_sites {block inst x y} {
  set dbu [$block getDbUnitsPerMicron]
  set width [[$inst getMaster] getWidth]
  set reach [expr {round(12 * $dbu)}]
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  set taken {}
  foreach other [$block getInsts] {
    if {$other eq $inst || [$other getPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} {
      continue
    }
    set box [$other getBBox]
    if {[$box xMax] > $x - $reach - $width && [$box xMin] < $x + $reach + $width &&
        [$box yMax] > $y - $reach && [$box yMin] < $y + $reach} {
      lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set core [$block getCoreArea]
  set spots {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    if {abs([$box yMin] - $y) > $reach} {
      continue
    }
    set first [expr {max([$box xMin], $x - $reach)}]
    set first [expr {[$box xMin] + (($first - [$box xMin] + $site - 1) / $site) * $site}]
    for {set left $first} {$left + $width <= min([$box xMax], $x + $reach, [$core xMax])} {incr left $site} {
      lappend spots [list [expr {abs($left - $x) + abs([$box yMin] - $y)}] $left [$box yMin] [$box yMax] [$row getOrient]]
    }
  }
  foreach spot [lsort -integer -index 0 $spots] {
    lassign $spot distance left bottom top orient
    set free 1
    foreach box $taken {
      lassign $box x0 y0 x1 y1
      if {$x0 < $left + $width && $x1 > $left && $y0 < $top && $y1 > $bottom} {
        set free 0
        break
      }
    }
    if {$free} {
      $inst setOrient $orient
      $inst setLocation $left $bottom
      $inst setPlacementStatus FIRM
      puts [format "%s held at %.3f %.3f um, %.3f um from its place" [$inst getName] \
        [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}] [expr {$distance / double($dbu)}]]
      return
    }
  }
  error "no free sites for [$inst getName] within 12 um of its place"
}

# TRANSMIT CLOCK LEAVES
# Each lane group's 74 transmit flops and its forwarding cell hang on one leaf buffer of their own,
# set behind the forwarded clock's pin, so that data and forwarded clock start from the same net.
set transmit_leaves {}
for {set g 0} {$g < 2} {incr g} {
  set sinks [get_pins "g_transmit\[$g\].u_transmit_lanes.lanes*/CLK"]
  lappend sinks [get_pins "g_transmit\[$g\].u_transmit_lanes.u_clock_forward.u_invert/A"]
  set pin [[$block findBTerm "tsv_tx_fclk\[$g\]"] getBBox]
  set location [list [expr {[[$block getCoreArea] xMin] / double($dbu) + 3.0}] [expr {[$pin yMin] / double($dbu)}]]
  set leaf [insert_buffer -buffer_cell $transmit_leaf_cell -load_pins $sinks -location $location \
    -buffer_name transmit_clock_$g -net_name transmit_clock_$g]
  set leaf [$block findInst [get_full_name $leaf]]
  hold_on_free_sites $block $leaf {*}$location
  lappend transmit_leaves $leaf
}
detailed_placement

# CLOCK TREES
clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_buffer_cells \
  {*}$clock_tree_args

# The tree builder clusters the sinks of a transmit leaf again. Every sink goes back onto the
# leaf's own net, and tree buffers left with nothing to drive are taken out.
proc has_loads {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

for {set g 0} {$g < 2} {incr g} {
  set leaf [lindex $transmit_leaves $g]
  set leaf_net [[$leaf findITerm Y] getNet]
  set moved 0
  set emptied {}
  foreach pin [get_pins "g_transmit\[$g\].u_transmit_lanes.lanes*/CLK g_transmit\[$g\].u_transmit_lanes.u_clock_forward.u_invert/A"] {
    set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
    set net [$iterm getNet]
    if {$net ne $leaf_net} {
      $iterm disconnect
      $iterm connect $leaf_net
      lappend emptied $net
      incr moved
    }
  }
  set removed 0
  while {[llength $emptied]} {
    set emptied [lassign $emptied net]
    if {[catch {$net getName}] || [has_loads $net] || [llength [$net getBTerms]]} {
      continue
    }
    set source [driver $net]
    if {$source eq "" || ![string match clkbuf* [$source getName]]} {
      continue
    }
    set input [[$source findITerm A] getNet]
    odb::dbInst_destroy $source
    odb::dbNet_destroy $net
    lappend emptied $input
    incr removed
  }
  set loads [llength [lmap iterm [$leaf_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
  puts "transmit leaf [$leaf getName]: $loads sinks, $moved moved back, $removed tree buffers taken out"
}
detailed_placement

# CONSTRAINTS WITH THE TREE
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# The transmit flops, lane inverters, forwarding cells and their leaves are left to the
# matched-delay step, because with two corners loaded the forwarded clock's latency mixes them.
# The marks stay in the database, so that later repairs leave them too. The scan path leaves
# each transmit flop through a buffer of its own, so that the flop drives its lane inverter
# alone and hold repair can still pad the way to the next scan flop.
set transmit_cells [get_cells {g_transmit*.u_transmit_lanes.u_clock_forward.*}]
set transmit_nets [get_nets -of_objects [get_ports {tsv_tx_data* tsv_tx_fclk*}]]
foreach inverter [get_cells -of_objects [get_nets -of_objects [get_ports tsv_tx_data*]]] {
  set inverter_input [get_pins -of_objects $inverter -filter "direction == input"]
  set flop_output [get_nets -of_objects $inverter_input]
  set scan_loads {}
  foreach pin [get_pins -of_objects $flop_output -filter "direction == input"] {
    if {$pin ne $inverter_input} {
      lappend scan_loads $pin
    }
  }
  if {[llength $scan_loads]} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $scan_loads -buffer_name scan_branch -net_name scan_branch
  }
  lappend transmit_cells $inverter
  lappend transmit_cells [get_cells -of_objects [get_pins -of_objects $flop_output -filter "direction == output"]]
  lappend transmit_nets $flop_output
}
foreach leaf $transmit_leaves {
  lappend transmit_cells [get_cells [$leaf getName]]
  lappend transmit_nets [get_nets [[[$leaf findITerm Y] getNet] getName]]
}
set_dont_touch $transmit_cells
set_dont_touch $transmit_nets
detailed_placement

# HOST INPUTS
# The host write inputs run straight from the top's pins, and the top's registers match a
# channel's flops only to a few ps at FF. They are padded for 15 ps more than the channel's own
# budget asks, in this session alone.
set_input_delay {*}[at_mean_arrival core_clk] -min -15 [get_ports {host_wr_valid host_wr_data*}]

# TIMING REPAIR
# Hold cells added here are marked against later repair, which times func alone and would take
# them back for area.
repair_timing -setup -setup_margin $setup_margin
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin $hold_margin
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
stage_reports tree
report_clock_latency > $build/tree_latency.rpt
report_design_area

write_db $build/8_tree.odb
write_def $build/8_tree.def
