source [file join [file dirname [info script]] flat_design.tcl]
set out $::env(OUT)
file mkdir $out

# PORT CLASSES
set classes {
  "host inputs"   {host_wr_valid* host_wr_data*}
  "host outputs"  {host_wr_ready* host_rd_valid* host_rd_data* host_rd_error*}
  "tsv receive"   {tsv_rx_data*}
  "tsv transmit"  {tsv_tx_data*}
  "ahb inputs"    {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}
  "ahb outputs"   {ahb_hreadyout ahb_hresp ahb_hrdata* irq}
  "scan"          {scan_in* scan_out*}
}

# A slack this large means that no constrained path passes the pin.
set unconstrained 1e20

proc format_slack {slack} {
  expr {$slack >= $::unconstrained ? "none" : [format %.1f $slack]}
}

# A port that reaches no cell has no path, and its pin slack is then minus its arrival rather than
# none, so such ports are listed apart and left out of the slack.
proc is_connected {port} {
  set net [[[sta::get_port_pin $port] term] net]
  expr {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] > 0}
}

# Worst path from or to the ports, written to the class report
proc worst_slack {direction ports delay} {
  set ends [find_timing_paths -$direction $ports -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    return $::unconstrained
  }
  set worst [lindex $ends 0]
  sta::report_path_end $worst
  return [get_property $worst slack]
}

set rows {}
set failed 0
set unused_list [open $out/${mode}_${corner}_unused_ports.txt w]
sta::redirect_file_begin $out/${mode}_${corner}_ports.rpt

# PORTS
foreach {class patterns} $classes {
  set ports [get_ports $patterns]
  set inputs {}
  set outputs {}
  set unused 0
  set open 0
  foreach port $ports {
    if {![is_connected $port]} {
      puts $unused_list "$class\t[get_full_name $port]"
      incr unused
      continue
    }
    if {[get_property $port slack_max] >= $unconstrained || [get_property $port slack_min] >= $unconstrained} {
      incr open
    }
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }

  puts "\n$class"
  set setup $unconstrained
  set hold $unconstrained
  foreach {direction members} [list from $inputs to $outputs] {
    if {[llength $members]} {
      set setup [expr {min($setup, [worst_slack $direction $members max])}]
      set hold [expr {min($hold, [worst_slack $direction $members min])}]
    }
  }

  set verdict [expr {$open == 0 && $setup >= 0 && $hold >= 0 && $setup < $unconstrained ? "pass" : "FAIL"}]
  if {$verdict ne "pass"} {
    set failed 1
  }
  lappend rows [list $mode $corner $class [llength $ports] $unused $open [format_slack $setup] [format_slack $hold] \
    $verdict]
}
sta::redirect_file_end
close $unused_list

# EVERY ENDPOINT
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set verdict [expr {$setup >= 0 && $hold >= 0 ? "pass" : "FAIL"}]
if {$verdict ne "pass"} {
  set failed 1
}
lappend rows [list $mode $corner "every endpoint" - - - [format_slack $setup] [format_slack $hold] $verdict]

# REPORTS
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $out/${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded > $out/${mode}_${corner}_hold.rpt
check_setup -verbose > $out/${mode}_${corner}_check_setup.rpt

set table [open $out/${mode}_${corner}.tsv w]
foreach row $rows {
  puts $table [join $row "\t"]
}
close $table
exit $failed
