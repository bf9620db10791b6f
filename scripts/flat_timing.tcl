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

set rows {}
set failed 0

# PORTS
foreach {class patterns} $classes {
  set ports [get_ports $patterns]
  set setup $unconstrained
  set hold $unconstrained
  set open 0
  foreach port $ports {
    set port_setup [get_property $port slack_max]
    set port_hold [get_property $port slack_min]
    if {$port_setup >= $unconstrained || $port_hold >= $unconstrained} {
      incr open
    }
    set setup [expr {min($setup, $port_setup)}]
    set hold [expr {min($hold, $port_hold)}]
  }
  set verdict [expr {$open == 0 && $setup >= 0 && $hold >= 0 ? "pass" : "FAIL"}]
  if {$verdict ne "pass"} {
    set failed 1
  }
  lappend rows [list $mode $corner $class [llength $ports] $open [format_slack $setup] [format_slack $hold] $verdict]
}

# EVERY ENDPOINT
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set verdict [expr {$setup >= 0 && $hold >= 0 ? "pass" : "FAIL"}]
if {$verdict ne "pass"} {
  set failed 1
}
lappend rows [list $mode $corner "every endpoint" - - [format_slack $setup] [format_slack $hold] $verdict]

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
