source [file join [file dirname [info script]] flat_design.tcl]
set out $::env(OUT)
file mkdir $out

set skew_limit 100.0
set insertion_limit 595.0

# ARRIVALS
# Each register's late arrival of the core_clk rising edge from the top's pin, with the late
# derate. Every level is read alike, so the spread is the skew that paths between levels see.
sta::worst_slack_cmd max
set arrivals {}
set corner $::env(CORNER)
set pins [open $out/core_clk_arrivals_$corner.tsv w]
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set level [expr {[regexp {^(u_channel_[0-9]+)/} $name -> instance] ? $instance : "whirligig"}]
  set arrival [get_property $pin arrival_max_rise]
  dict lappend arrivals $level $arrival
  puts $pins "$name\t[format %.1f $arrival]"
}
close $pins

# TABLE
set rows {}
set all {}
foreach level [lsort [dict keys $arrivals]] {
  set times [dict get $arrivals $level]
  lappend all {*}$times
  set least [tcl::mathfunc::min {*}$times]
  set most [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  lappend rows [list $corner $level [llength $times] [format %.1f $least] [format %.1f $mean] [format %.1f $most] [format %.1f [expr {$most - $least}]] -]
}

set failed 1
if {[llength $all] > 0} {
  set least [tcl::mathfunc::min {*}$all]
  set most [tcl::mathfunc::max {*}$all]
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set skew [expr {$most - $least}]
  set failed [expr {$skew > $skew_limit || $most > $insertion_limit || ![dict exists $arrivals whirligig]
    || [llength [dict keys $arrivals u_channel_*]] != 4}]
  lappend rows [list $corner "all levels" [llength $all] [format %.1f $least] [format %.1f $mean] [format %.1f $most] \
    [format %.1f $skew] [expr {$failed ? "FAIL" : "pass"}]]
}

set table [open $out/core_clk_$corner.tsv w]
foreach row $rows {
  puts $table [join $row "\t"]
}
close $table
exit $failed
