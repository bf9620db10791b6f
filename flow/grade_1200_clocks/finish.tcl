source $::env(FLOW_DIR)/setup.tcl
read_db $build/16_repair.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/sram_clock_check.tcl

# FILL
filler_placement $fill_cells
global_connect
check_placement
check_sram_clock_gates [ord::get_db_block]

# DATABASE
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# TIMING ON EXTRACTED PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $build/final.spef
}
stage_reports final
report_tns
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
