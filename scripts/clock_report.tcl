source [file join [file dirname [info script]] flat_design.tcl]
set out $::env(OUT)
file mkdir $out

set skew_limit 100.0
set insertion_limit 595.0

# RELEASE SETTINGS
# SKEW_LIMIT_SS replaces the skew limit at SS alone. SRAM_RANGE=1 adds rows that place each SRAM
# clock pin against the top's flip-flops, because the top's register count includes the SRAM pins
# and so its own range can never leave one out.
if {$corner eq "SS" && [info exists ::env(SKEW_LIMIT_SS)] && $::env(SKEW_LIMIT_SS) ne ""} {
  if {![string is double -strict $::env(SKEW_LIMIT_SS)] || $::env(SKEW_LIMIT_SS) <= 0} {
    error "SKEW_LIMIT_SS is not a positive number of ps: $::env(SKEW_LIMIT_SS)"
  }
  set skew_limit $::env(SKEW_LIMIT_SS)
}
set sram_range [expr {[info exists ::env(SRAM_RANGE)] ? $::env(SRAM_RANGE) : ""}]
if {$sram_range ni {"" 0 1}} {
  error "SRAM_RANGE must be 0 or 1, not $sram_range"
}
set sram_pattern {u_event_unit_*.u_*_ram.u_macro/clk}
set sram_count 8

# ARRIVALS
# Each register's late arrival of the core_clk rising edge from the top's pin, with the late
# derate. Every level is read alike, so the spread is the skew that paths between levels see.
sta::worst_slack_cmd max
set arrivals {}
set flip_flops {}
set sram_pins {}
set corner $::env(CORNER)
set pins [open $out/core_clk_arrivals_$corner.tsv w]
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set level [expr {[regexp {^(u_channel_[0-9]+)/} $name -> instance] ? $instance : "whirligig"}]
  set arrival [get_property $pin arrival_max_rise]
  dict lappend arrivals $level $arrival
  if {$level eq "whirligig"} {
    if {[string match $sram_pattern $name]} {
      dict set sram_pins $name $arrival
    } else {
      lappend flip_flops $arrival
    }
  }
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

# SRAM CLOCK PINS
set sram_failed 0
if {$sram_range eq "1"} {
  if {[llength $flip_flops] == 0 || [dict size $sram_pins] != $sram_count} {
    lappend rows [list $corner "SRAM clock pins against top flip-flops" [dict size $sram_pins] - - - - FAIL]
    set sram_failed 1
  } else {
    set earliest [tcl::mathfunc::min {*}$flip_flops]
    set latest [tcl::mathfunc::max {*}$flip_flops]
    set mean [expr {[tcl::mathop::+ {*}$flip_flops] / [llength $flip_flops]}]
    lappend rows [list $corner "whirligig flip-flops" [llength $flip_flops] [format %.1f $earliest] [format %.1f $mean] \
      [format %.1f $latest] [format %.1f [expr {$latest - $earliest}]] -]
    foreach name [lsort [dict keys $sram_pins]] {
      set arrival [dict get $sram_pins $name]
      set inside [expr {$arrival >= $earliest && $arrival <= $latest}]
      set sram_failed [expr {$sram_failed || !$inside}]
      set time [format %.1f $arrival]
      lappend rows [list $corner $name 1 $time $time $time - [expr {$inside ? "pass" : "FAIL"}]]
    }
  }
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
exit [expr {$failed || $sram_failed}]
