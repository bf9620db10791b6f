source $::env(FLOW_DIR)/setup.tcl
read_db $build/11_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
source $::env(FLOW_DIR)/eco_common.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set_dont_use $dont_use

# EXTRACTED PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/13_eco.spef
read_spef $build/13_eco.spef
report_worst_slack -max
report_worst_slack -min

# REPAIR
# What repair on global routes left is repaired on the extracted wires, and only the nets of
# the cells that change are routed again.
global_route -start_incremental
set states [cell_states]
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 0
detailed_placement
check_placement
puts "ECO: [route_changed $states $build/eco_drc.rpt] nets routed again"

# REPORTS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/13_eco.spef
read_spef $build/13_eco.spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min

write_db $build/13_eco.odb
write_def $build/13_eco.def
