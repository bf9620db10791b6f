# Hold of the receive lanes in one mode and corner: the worst lane, and the full path of one lane.
# LEVEL is channel (the channel alone), top (the top with the channel's timing view, as the sign-off
# command reads it) or flat (both netlists, as the flat timing check reads them). CONSTRAINTS names
# the constraints folder, so that an earlier release's constraints can be timed on the same layout.
set level $::env(LEVEL)
set out $::env(OUT)
file mkdir $out

if {$level eq "flat"} {
  source [file join [file dirname [info script]] flat_design.tcl]
  set lanes [get_ports tsv_rx_data*]
} else {
  # Run in openroad with the LEFs read, so that the clock's mean arrival leaves out the channel
  # instances and SRAMs (blocks), as the sign-off command's does.
  set corner $::env(CORNER)
  set mode $::env(MODE)
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN)
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  source $::env(CONSTRAINTS)/$::env(DESIGN)_$mode.sdc
  set lanes [get_ports tsv_rx_data*]
}

set ends [find_timing_paths -from $lanes -path_delay min -group_path_count 1 -sort_by_slack]
if {[llength $ends] == 0} {
  error "no hold path from the receive lanes"
}
set worst [lindex $ends 0]
set worst_lane [get_full_name [get_property $worst startpoint]]
set worst_slack [expr {[get_property $worst slack]}]

set lane $::env(LANE)
set ends [find_timing_paths -from [get_ports $lane] -path_delay min -group_path_count 1]
if {[llength $ends] == 0} {
  error "no hold path from $lane"
}
set lane_slack [expr {[get_property [lindex $ends 0] slack]}]

sta::redirect_file_begin $out/${level}_${mode}_${corner}.rpt
report_checks -from [get_ports $lane] -path_delay min -format full_clock_expanded -fields {input_pin} -digits 1
sta::redirect_file_end

set table [open $out/${level}_${mode}_${corner}.tsv w]
puts $table [join [list $level $mode $corner $worst_lane [format %.1f $worst_slack] $lane [format %.1f $lane_slack]] \t]
close $table
puts "RECEIVE HOLD $level $mode $corner worst $worst_lane [format %.1f $worst_slack] ps, $lane [format %.1f $lane_slack] ps"
