# The timing views are written without the ports' driving cell, so the flat design is timed
# without it too, and every port sees an ideal edge.
set ::writing_views 1
source [file join [file dirname [info script]] flat_design.tcl]
set out $::env(OUT)
file mkdir $out

# Take out the clock uncertainty, which the views leave to the integrator's own constraints.
set_clock_uncertainty 0 [all_clocks]

set rows {}

# PORT REQUIREMENTS
# The worst path from the port gives the requirement at the pins against the clock's edge at its
# own pin. Setup is the period less the port's arrival and the slack, hold is the arrival less the
# slack, which are what the views' setup and hold arcs state.
proc clock_pin {clock} {
  get_full_name [lindex [get_property $clock sources] 0]
}

proc worst_path {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    error "no path $args"
  }
  return [lindex $ends 0]
}

foreach port [list $::env(RECEIVE_LANE) $::env(HOST_INPUT)] {
  foreach check {setup hold} delay {max min} {
    set end [worst_path -from [get_ports $port] -path_delay $delay]
    set arrival [get_property [lindex [get_property $end points] 0] arrival]
    set slack [get_property $end slack]
    set clock [get_property $end endpoint_clock]
    if {$check eq "setup"} {
      set value [expr {[get_property $clock period] - $arrival - $slack}]
    } else {
      set value [expr {$arrival - $slack}]
    }
    lappend rows [list $check $port [clock_pin $clock] $value]
  }
}

# CLOCK TO OUTPUT AND CORE_CLK INSERTION
# The output's arrival after the launching edge at the clock's pin, and each register's early and
# late arrival of the rising edge of core_clk from the top's pin. Both are taken once with the
# derates and once without them, because the views' delay arcs are written without them.
proc delay_figures {suffix} {
  set rows {}
  set port $::env(HOST_OUTPUT)
  foreach delay {max min} name {latest earliest} {
    set end [worst_path -to [get_ports $port] -path_delay $delay]
    set launch [get_property $end startpoint_clock]
    set arrival [get_property [lindex [get_property $end points] end] arrival]
    lappend rows [list "$name output$suffix" $port [clock_pin $launch] $arrival]
  }

  set early {}
  set late {}
  foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    lappend early [get_property $pin arrival_min_rise]
    lappend late [get_property $pin arrival_max_rise]
  }
  if {[llength $late] == 0} {
    error "no register on core_clk"
  }
  lappend rows [list "earliest$suffix" core_clk core_clk [tcl::mathfunc::min {*}$early]]
  lappend rows [list "mean$suffix" core_clk core_clk [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]]
  lappend rows [list "latest$suffix" core_clk core_clk [tcl::mathfunc::max {*}$late]]
  return $rows
}

set port $::env(HOST_OUTPUT)
lappend rows [list load $port - [sta::capacitance_sta_ui [sta::port_ext_pin_cap [get_ports $port] max]]]
lappend rows {*}[delay_figures ""]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
lappend rows {*}[delay_figures ", no derate"]

set table [open $out/flat_$corner.tsv w]
foreach row $rows {
  puts $table [join $row "\t"]
}
close $table
