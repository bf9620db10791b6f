source $::env(FLOW_DIR)/setup.tcl
read_db $build/$::env(REPAIR_INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
source $::env(FLOW_DIR)/eco_common.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set_dont_use $dont_use

# EXTRACTED PARASITICS
# The open extractor's parasitics, which sign-off reads, on each corner of the session
# (eco_common.tcl).
set stem [file rootname $::env(REPAIR_OUTPUT)]
define_process_corner -ext_model_index 0 X
read_extracted $build/${stem}_before.spef
puts "BEFORE REPAIR"
report_worst_slack -max
report_worst_slack -min

# POST-ROUTE REPAIR
# What repair on global routes left is repaired on the extracted wires, hold to the level's own
# margin (the channel's 10 ps cover what flat timing reads worse inside it) with the kit's delay
# cells, on the branches that need it. Only the nets of the cells that change are routed again.
global_route -start_incremental
set states [cell_states]

# The constraints hold scan_en at the mode's value, which keeps its buffer tree out of the slew and
# load repair, while sign-off judges that tree's slew too. Repair sees the tree with the value lifted.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
puts "post-route repair: [route_changed $states $build/${stem}_drc.rpt] nets routed again"

# REPORTS
read_extracted $build/$stem.spef
puts "AFTER REPAIR"
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build/$::env(REPAIR_OUTPUT)
write_def $build/$stem.def
