source $::env(FLOW_DIR)/setup.tcl
read_def $::env(DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
source $::env(FLOW_DIR)/reports.tcl

# ROUTING CHECK
# The nets off the change list carry their wiring from the start again, so the router checks the
# whole layout once more and routes nothing. Rings of one net are listed but are no marker.
detailed_route -check_only -output_drc $build/metal_check.rpt -bottom_routing_layer M1 \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
set report [open $build/metal_check.rpt]
set markers [regexp -all -line {^violation type:} [read $report]]
close $report
puts "metal ECO check: $markers markers"
if {$markers != 0} {
  error "the metal ECO's layout has $markers markers"
}
check_wiring -verbose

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
