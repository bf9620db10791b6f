source $::env(FLOW_DIR)/setup.tcl
read_db $build/13_eco.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
source $::env(FLOW_DIR)/reports.tcl

# FILL
filler_placement $fill_cells
global_connect
check_placement

# DATABASE
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# TIMING ON EXTRACTED PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
stage_reports final
report_tns
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
