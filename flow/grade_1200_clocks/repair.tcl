source $::env(FLOW_DIR)/setup.tcl
read_db $build/15_delay.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
source $::env(FLOW_DIR)/eco_common.tcl
source [file dirname [info script]]/common.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set_dont_use $dont_use

# EXTRACTED PARASITICS
# Read at each corner of the session, as in the grade's post-route repair.
proc read_extracted {spef} {
  global platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
define_process_corner -ext_model_index 0 X
read_extracted $build/16_repair_before.spef
puts "BEFORE REPAIR"
report_worst_slack -max
report_worst_slack -min

# POST-ROUTE REPAIR
# Fill comes out so that new cells find room, and goes back in the last stage. The lanes are held
# from every repair here: the grade's repair_timing procedure (flow/grade_1200/setup.tcl) holds the
# receive lanes from hold repair and moves delay cells off setup-critical stems, and the transmit
# lanes, which follow the channel's matched lanes, are held here as well. Its detailed_route
# procedure starts the route on M2.
remove_fillers
set held {}
set lanes [lane_nets [ord::get_db_block]]
foreach net $lanes {
  if {![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
global_route -start_incremental
set states [cell_states]
repair_design
repair_timing -setup -setup_margin 0

# Hold repair pads endpoints that meet hold narrowly as well as those under the margin, and the
# transmit ports stay under it (7.8 ps at SS, against 10) with their lanes held, so it runs only
# when an endpoint off the lanes is under the margin at either corner.
set under 0
set lane_ports 0
foreach corner $::env(CORNERS) {
  foreach path [find_timing_paths -corner $corner -path_delay min -slack_max $hold_margin \
      -group_path_count 100000 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path endpoint]]
    if {[string match tsv_* $endpoint]} {
      incr lane_ports
    } else {
      incr under
      puts [format "hold under the margin at %s: %s, %.1f ps" $corner $endpoint [get_property $path slack]]
    }
  }
}
puts "hold under the margin: $under endpoints off the lanes, $lane_ports lane ports"
if {$under} {
  repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
check_placement
foreach net $held {
  $net setDoNotTouch 0
}
puts "post-route repair: [llength $lanes] lane nets, [llength $held] of them held here, [route_changed $states $build/16_repair_drc.rpt] nets routed again"

# REPORTS
read_extracted $build/16_repair.spef
puts "AFTER REPAIR"
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build/16_repair.odb
write_def $build/16_repair.def
