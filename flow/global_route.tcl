source $::env(FLOW_DIR)/setup.tcl
read_db $build/8_tree.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
source $::env(FLOW_DIR)/reports.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set_dont_use $dont_use

# GLOBAL ROUTE
global_route -congestion_report_file $build/congestion.rpt -verbose
estimate_parasitics -global_routing

# TIMING REPAIR
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
check_placement

# REPORTS
estimate_parasitics -global_routing
stage_reports groute
report_tns
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $build/9_groute.odb
write_def $build/9_groute.def
