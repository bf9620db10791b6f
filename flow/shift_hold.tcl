source $::env(FLOW_DIR)/setup.tcl
read_db $build/8_tree.odb

# SHIFT MODE HOLD
# This session reads the shift constraints alone and pads hold there, and later steps time func
# again. The layout keeps the padding of release 1.0, which held the receive lanes to the tester's
# shift budget, from the mean arrival of their strobe's registers with no minimum delay. The
# constraints now time them against the stack's window at the strobe pin, which that padding meets
# with room to spare.
set ::clock_tree_built 1
read_sdc [string map {_func.sdc _shift.sdc} $::env(SDC)]
receive_lane_delays 0 [dict get {channel 4055 whirligig 4000} $::env(LEVEL)] mean
source $platform/setRC.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
estimate_parasitics -placement

set before {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin $hold_margin

# Func repair sees none of this padding and would take it back for area, so the new cells are
# marked against repair.
set padding 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![dict exists $before [$inst getName]]} {
    $inst setDoNotTouch 1
    incr padding
  }
}
puts "shift hold padding: $padding cells kept"
detailed_placement
check_placement

write_db $build/8_tree.odb
write_def $build/8_tree.def
