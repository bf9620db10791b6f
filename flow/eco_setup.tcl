source $::env(FLOW_DIR)/setup.tcl
read_db $::env(START)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/padding.tcl
source $::env(FLOW_DIR)/eco_route.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
