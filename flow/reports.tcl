# Writes each corner's worst setup and hold paths and a summary line per corner, for one stage.
proc stage_reports {stage} {
  global build
  foreach corner $::env(CORNERS) {
    report_checks -corner $corner -path_delay max -group_path_count 5 -format full_clock_expanded > $build/${stage}_setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 5 -format full_clock_expanded > $build/${stage}_hold_$corner.rpt
  }
  set summary [open $build/${stage}_summary.rpt w]
  foreach corner $::env(CORNERS) {
    set slacks {}
    foreach delay {max min} {
      set path [lindex [find_timing_paths -corner $corner -path_delay $delay -sort_by_slack] 0]
      lappend slacks [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
    }
    puts $summary "$corner: setup WNS [lindex $slacks 0] ps, hold WNS [lindex $slacks 1] ps"
  }
  puts $summary "setup TNS [sta::format_time [sta::total_negative_slack_cmd max] 1] ps, hold TNS [sta::format_time [sta::total_negative_slack_cmd min] 1] ps"
  close $summary
}
