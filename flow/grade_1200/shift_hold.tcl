source $::env(FLOW_DIR)/setup.tcl
read_db $build/8_tree.odb

# SHIFT MODE HOLD
# The grade pads against the shift constraints as they stand, which hold the receive lanes to the
# stack's window at the strobe pin. Release 1.1's tester budget is left to release 1.1.
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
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

# Func repair would take the padding back for area, so the new cells are kept from it.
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
