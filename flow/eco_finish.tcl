# FILL
# Fill goes only into the gaps that the ECO left, since every other cell stays where it was.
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
