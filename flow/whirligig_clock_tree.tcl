source $::env(FLOW_DIR)/setup.tcl
read_db $build/7_placed.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
source $::env(FLOW_DIR)/reports.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use

set block [ord::get_db_block]

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SRAM CLOCK PINS
# The tree builder would hang the SRAMs on one macro tree with the channels, far from the
# registers that they talk to. Their clock pins leave core_clk while the tree is built. Each then
# gets a buffer of its own, a sibling of the register tree's leaf nearest to it, so that the
# leaf's own registers keep their slew.
set ram_clocks {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set pin [$inst findITerm clk]
    lappend ram_clocks [list $pin [$pin getNet]]
    $pin disconnect
  }
}

# CLOCK TREES
clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_buffer_cells \
  {*}$clock_tree_args

foreach entry $ram_clocks {
  lassign $entry pin clock_net
  lassign [center [$pin getBBox]] x y
  set nearest ""
  foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_*_core_clk [$inst getName]]} {
      continue
    }
    lassign [center [$inst getBBox]] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 1]} {
      set nearest [list $inst $distance]
    }
  }
  set leaf [lindex $nearest 0]
  set ram [[$pin getInst] getName]
  set buffer [odb::dbInst_create $block [$leaf getMaster] ${ram}_clock_buffer]
  set net [odb::dbNet_create $block ${ram}_clock]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation {*}[center [$leaf getBBox]]
  $buffer setPlacementStatus PLACED
  puts [format "SRAM %s: own clock buffer beside %s, %.1f um from the pin" $ram [$leaf getName] \
    [expr {[lindex $nearest 1] / double([$block getDbUnitsPerMicron])}]]
}
global_connect
detailed_placement

# CONSTRAINTS WITH THE TREE
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# TIMING REPAIR
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
stage_reports tree
report_clock_latency > $build/tree_latency.rpt

# The channels' core_clk pins, which the tree reaches early by the channels' own insertion.
set summary [open $build/tree_summary.rpt a]
foreach pin [get_pins u_channel_*/core_clk] {
  puts $summary "[get_full_name $pin] arrival [get_property $pin arrival_max_rise] ps"
}
close $summary
report_design_area

write_db $build/8_tree.odb
write_def $build/8_tree.def
