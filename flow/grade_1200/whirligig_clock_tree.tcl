source $::env(FLOW_DIR)/setup.tcl
read_db $build/7_placed.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/sram_clock_check.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use

set block [ord::get_db_block]

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SRAM CLOCK GATES
# The RTL gates each SRAM's clock in its wrapper. The tree builder would hang the gates and the
# SRAMs on one macro tree with the channels, far from the registers that they talk to, so each
# gate's clock leaves core_clk while the tree is built. The gate then takes its clock
# from the input of the buffer that drives the leaf nearest to its SRAM's clock pin, and
# drives a buffer of its own beside that leaf, which drives the SRAM. The gate stands in for that
# buffer and its own buffer for the leaf, so the SRAM pin arrives with the leaf's registers, and
# the gate never drives the macro pin itself.
set rams {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set wrapper [string range [$inst getName] 0 end-[string length .u_macro]]
    set gate [$block findInst $wrapper.u_clock_gate.u_cell]
    if {$gate eq "NULL"} {
      error "SRAM [$inst getName] has no clock gate $wrapper.u_clock_gate.u_cell"
    }
    [$gate findITerm CLK] disconnect
    lappend rams [list $inst $gate]
  }
}

# CLOCK TREES
clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_buffer_cells \
  {*}$clock_tree_args

foreach entry $rams {
  lassign $entry ram gate
  set pin [$ram findITerm clk]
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
  set gated_net [$pin getNet]
  set buffer [odb::dbInst_create $block [$leaf getMaster] [$ram getName]_clock_buffer]
  set net [odb::dbNet_create $block [$ram getName]_clock]
  $net setSigType CLOCK
  $gated_net setSigType CLOCK
  $pin disconnect
  [$buffer findITerm A] connect $gated_net
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set leaf_net [[$leaf findITerm A] getNet]
  set upper [lindex [lmap iterm [$leaf_net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
  if {$upper eq ""} {
    error "leaf [$leaf getName] of SRAM [$ram getName] has no driving buffer"
  }
  set upper_net [[$upper findITerm A] getNet]
  [$gate findITerm CLK] connect $upper_net
  foreach inst [list $buffer $gate] {
    $inst setLocation {*}[center [$leaf getBBox]]
    $inst setPlacementStatus PLACED
  }
  puts [format "SRAM %s: gate %s clocked from %s (input of %s, which drives %s), own clock buffer beside it, %.1f um from the pin" \
    [$ram getName] [$gate getName] [$upper_net getName] [$upper getName] [$leaf getName] \
    [expr {[lindex $nearest 1] / double([$block getDbUnitsPerMicron])}]]
}
global_connect
detailed_placement
check_sram_clock_gates $block

# CONSTRAINTS WITH THE TREE
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# TIMING REPAIR
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
check_sram_clock_gates $block

# REPORTS
estimate_parasitics -placement
stage_reports tree
report_clock_latency > $build/tree_latency.rpt

# The channels' core_clk pins, which the tree reaches early by the channels' own insertion, and
# each SRAM's clock pin behind its gate.
set summary [open $build/tree_summary.rpt a]
foreach pin [concat [get_pins u_channel_*/core_clk] [get_pins u_event_unit_*.u_*_ram.u_macro/clk]] {
  puts $summary "[get_full_name $pin] arrival [get_property $pin arrival_max_rise] ps"
}
close $summary
report_design_area

write_db $build/8_tree.odb
write_def $build/8_tree.def
