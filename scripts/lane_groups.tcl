source [file join [file dirname [info script]] flat_design.tcl]
set out $::env(OUT)
file mkdir $out

set insertion_limit 200.0
set spread_limit 50.0
set skew_limit 45.0

proc pin_of {cell name} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq $name} {
      return $pin
    }
  }
  error "[get_full_name $cell] has no pin $name"
}

proc latest {object} {
  expr {max([get_property $object arrival_max_rise], [get_property $object arrival_max_fall])}
}

proc earliest {object} {
  expr {min([get_property $object arrival_min_rise], [get_property $object arrival_min_fall])}
}

# Arrivals are read only after a full timing update.
sta::worst_slack_cmd max

set rows {}
set failed 0
for {set group 0} {$group < 8} {incr group} {
  set channel [expr {$group / 2}]
  set local [expr {$group % 2}]

  # STROBE INSERTION
  # Every register of the strobe's tree, from the top's strobe pin.
  set insertion 0.0
  set captures {}
  foreach pin [all_registers -rise_clock rx_strb_$group -edge_triggered -clock_pins] {
    set insertion [expr {max($insertion, [get_property $pin arrival_max_rise])}]
    if {[string match "u_channel_$channel/g_receive\\\[$local\\\].u_receive_fifo.capture\\\[*" [get_full_name $pin]]} {
      lappend captures $pin
    }
  }

  # RECEIVE SPREAD
  # Data arrival at D less strobe arrival at CK, over the group's capture flops. The input delay is
  # the same for every lane of a group, so the spread is that of the paths from the pins.
  set offsets {}
  foreach clock_pin $captures {
    set data_pin [pin_of [get_cells -of_objects $clock_pin] D]
    lappend offsets [expr {[latest $data_pin] - [get_property $clock_pin arrival_max_rise]}]
  }
  set spread [expr {[llength $offsets] ? [tcl::mathfunc::max {*}$offsets] - [tcl::mathfunc::min {*}$offsets] : 0.0}]

  # TRANSMIT SKEW
  # Data at each lane pin less the forwarded clock's fall at its pin, both from the same core_clk
  # rising edge, taken late and early. The pin carries the generated clock, whose fall lies one
  # period on, so that edge's time is taken off.
  set clock_port [sta::get_port_pin [get_ports "tsv_tx_fclk\[$group\]"]]
  set fall [sta::time_sta_ui [lindex [[get_clocks tx_fclk_$group] waveform] 1]]
  set clock_late [expr {[get_property $clock_port arrival_max_fall] - $fall}]
  set clock_early [expr {[get_property $clock_port arrival_min_fall] - $fall}]
  set skews {}
  for {set lane 0} {$lane < 74} {incr lane} {
    set port [sta::get_port_pin [get_ports "tsv_tx_data\[[expr {74 * $group + $lane}]\]"]]
    lappend skews [expr {[latest $port] - $clock_late}] [expr {[earliest $port] - $clock_early}]
  }
  set skew_low [tcl::mathfunc::min {*}$skews]
  set skew_high [tcl::mathfunc::max {*}$skews]

  set verdict [expr {[llength $captures] == 74 && $insertion <= $insertion_limit && $spread <= $spread_limit
    && max(abs($skew_low), abs($skew_high)) <= $skew_limit ? "pass" : "FAIL"}]
  if {$verdict ne "pass"} {
    set failed 1
  }
  lappend rows [list $corner $group [llength $captures] [format %.1f $insertion] [format %.1f $spread] \
    [format %.1f $skew_low] [format %.1f $skew_high] $verdict]
}

set table [open $out/lane_groups_$corner.tsv w]
foreach row $rows {
  puts $table [join $row "\t"]
}
close $table
exit $failed
