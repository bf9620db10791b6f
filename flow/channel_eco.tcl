source $::env(FLOW_DIR)/eco_setup.tcl

# SHIFT PADDING
# The receive lanes' padding held them to the tester's budget in shift. Against the stack's
# window it is margin that costs power with every receive beat, so each chain goes where hold
# keeps its margin without it.
set padding [shift_padding]
set chains [removable_chains [padding_chains $padding]]
global_route -start_incremental
set joined {}
set removed 0
foreach chain $chains {
  incr removed [llength $chain]
  lappend joined [remove_chain $chain]
}
puts "shift padding: $removed of [llength $padding] cells removed"
route_again $joined $build/eco_drc.rpt

source $::env(FLOW_DIR)/eco_finish.tcl
