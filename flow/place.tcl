source $::env(FLOW_DIR)/setup.tcl
read_db $build/6_stitched.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# Cells set behind their pins before global placement are freed, so that repair can size them.
# Taps and endcaps carry the same lock from the floorplan and keep it, or legalization moves
# them off the ends of short rows beside the macros.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [[$inst getMaster] getType] eq "CORE"} {
    $inst setPlacementStatus PLACED
  }
}

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  > $build/place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $build/place_hold.rpt
report_worst_slack -max > $build/place_summary.rpt
report_checks -path_delay max -format end -group_path_count 1 >> $build/place_summary.rpt
report_tns >> $build/place_summary.rpt
report_design_area >> $build/place_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/place_summary.rpt

# UTILIZATION AND THRESHOLD VOLTAGES
# At the top the channels' outlines are left out of the core, so the figure covers the top's own
# area, port buffer column and strip together.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set cell_area 0.0
set own_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set vt_counts {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getName] eq "channel"} {
    set own_area [expr {$own_area - $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt] && [$master getType] ne "CORE_WELLTAP"} {
    dict incr vt_counts $vt
  }
}
set cells [tcl::mathop::+ {*}[dict values $vt_counts]]
set summary [open $build/place_summary.rpt a]
puts $summary [format "utilization %.1f%% (%.0f um2 of cells, taps and SRAMs over %.0f um2)" \
  [expr {100 * $cell_area / $own_area}] $cell_area $own_area]
dict for {vt count} $vt_counts {
  puts $summary [format "%s cells %d (%.1f%%)" $vt $count [expr {100.0 * $count / $cells}]]
}
close $summary

write_db $build/7_placed.odb
write_def $build/7_placed.def
write_verilog $build/7_placed.v

# TRIAL TREE
# With ideal clocks the forwarded clocks carry no latency, so the transmit window reads short by
# the forwarding cells' delay. A trial tree, which is not written to the database, gives the
# placed figures with propagated clocks as well.
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_buffer_cells \
  {*}$clock_tree_args
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
set summary [open $build/place_summary.rpt a]
puts $summary "with a trial clock tree: worst setup slack [sta::format_time [sta::worst_slack_cmd max] 1] ps, TNS [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
close $summary
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $build/place_trial_tree.rpt

