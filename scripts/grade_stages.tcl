source $::env(FLOW_DIR)/setup.tcl
set level $::env(LEVEL)
set stage $::env(STAGE)
set out $::env(OUT)
read_db $build/$::env(DATABASE)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# CLOCKS AND PARASITICS
# Placement is judged on a trial tree, which is not written back, as the placement step reports
# it. Global route is run again with the flow's settings, which gives the same routes. The final
# layout is read with the open extractor's parasitics.
if {[string match final* $stage]} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  read_spef $build/final_extracted.spef
} elseif {$stage eq "placed"} {
  read_sdc $::env(SDC)
  clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_buffer_cells {*}$clock_tree_args
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  estimate_parasitics -placement
} else {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_global_routing_layer_adjustment $signal_layers $routing_adjustment
  global_route
  estimate_parasitics -global_routing
}

# The sign-off conditions: on-chip variation with the constraints' derates and uncertainty, and
# the checks at clock gates and asynchronous pins turned on.
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# STAGES
# Name, what the stage's paths end at, and patterns of instances or ports. Instances end paths at
# their registers' data pins and at the other input pins of macros and clock gates.
if {$level eq "channel"} {
  set stages {
    "SEC-DED encoders"                 cells {u_write_buffer.codeword*}
    "transmit steering"                cells {g_transmit*.u_transmit_lanes.*}
    "transmit window"                  ports {tsv_tx_data*}
    "receive unshift"                  cells {g_receive*.u_receive_reader.codeword*}
    "syndrome and correction"          cells {g_receive*.u_receive_decode.*}
    "receive events"                   cells {g_receive*.u_receive_event.*}
    "rx_strb capture and FIFO"         cells {g_receive*.u_receive_fifo.*}
    "east outputs"                     ports {event_* scan_out*}
    "east inputs"                      from  {core_rst_n cfg_* scan_in*}
  }
} else {
  set stages {
    "counter engines"                  cells {u_event_unit_*.u_counter_engine.*}
    "log writers"                      cells {u_event_unit_*.u_log_writer.*}
    "repair queue"                     cells {u_repair_queue.* u_irq_output.*}
    "control registers"                cells {u_control_registers.*}
    "register bridge and AHB slave"    cells {u_register_bridge.* u_ahb_slave.*}
    "SRAM pins"                        cells {u_event_unit_*.u_*_ram.u_macro}
    "SRAM clock gate enables"          cells {u_event_unit_*.u_*_ram.u_clock_gate.*}
    "host outputs"                     ports {host_wr_ready* host_rd_*}
    "host inputs"                      from  {host_wr_valid* host_wr_data*}
    "TSV transmit window"              ports {tsv_tx_data*}
    "TSV receive lanes"                from  {tsv_rx_data*}
  }
}
if {[info exists ::env(EXTRA_STAGES)] && $::env(EXTRA_STAGES) ne ""} {
  lappend stages {*}$::env(EXTRA_STAGES)
}

set data_pins {}
foreach pin [all_registers -data_pins] {
  dict set data_pins [get_full_name $pin] 1
}

proc is_register {cell} {
  global data_pins
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
    if {[dict exists $data_pins [get_full_name $pin]]} {
      return 1
    }
  }
  return 0
}

proc stage_endpoints {kind patterns} {
  global data_pins
  if {$kind eq "ports"} {
    return [get_ports -quiet $patterns]
  }
  set endpoints {}
  foreach cell [get_cells -quiet $patterns] {
    set register [is_register $cell]
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
      set name [get_full_name $pin]
      if {[dict exists $data_pins $name] || (!$register && ![regexp {/(CLK|clk)$} $name])} {
        lappend endpoints $pin
      }
    }
  }
  return $endpoints
}

# Slack figures of a list of endpoints: count, failing, worst and total negative.
proc slack_figures {slacks} {
  set failing 0
  set tns 0.0
  foreach slack $slacks {
    if {$slack < 0} {
      incr failing
      set tns [expr {$tns + $slack}]
    }
  }
  list [llength $slacks] $failing [format %.1f [tcl::mathfunc::min {*}$slacks]] [format %.1f $tns]
}

proc endpoint_slacks {endpoints} {
  set slacks {}
  foreach pin $endpoints {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < 1e29} {
      lappend slacks $slack
    }
  }
  return $slacks
}

set table [open $out/stages_$stage.tsv w]
puts $table [join {stage endpoints failing "worst ps" "TNS ps" "worst path"} \t]
set paths $out/stages_${stage}_paths.rpt
file delete $paths
foreach {name kind patterns} $stages {
  if {$kind eq "from"} {
    set ports [get_ports -quiet $patterns]
    if {[llength $ports] == 0} {
      error "stage '$name' ($patterns) matches no port"
    }
    set found [find_timing_paths -from $ports -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
    set slacks [lmap path $found {get_property $path slack}]
  } else {
    set endpoints [stage_endpoints $kind $patterns]
    set slacks [endpoint_slacks $endpoints]
    set found {}
    if {[llength $slacks]} {
      set found [find_timing_paths -to $endpoints -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    }
  }
  if {[llength $found] == 0} {
    # Release 1.1, which the reference tables read, has no SRAM clock gates.
    if {[info exists ::env(MISSING_STAGES)] && $name in $::env(MISSING_STAGES)} {
      puts $table [join [list $name 0 - - - "not in this netlist"] \t]
      continue
    }
    error "stage '$name' ($patterns) has no timed path"
  }
  set worst_path [lindex $found 0]
  set line [format "%s to %s" [get_full_name [get_property $worst_path startpoint]] [get_full_name [get_property $worst_path endpoint]]]
  puts $table [join [concat [list $name] [slack_figures $slacks] [list $line]] \t]

  set stream [open $paths a]
  puts $stream "STAGE $name"
  close $stream
  report_checks -from [get_property $worst_path startpoint] -to [get_property $worst_path endpoint] -path_delay max \
    -format full_clock_expanded -fields {slew cap fanout} >> $paths
}

# LEVEL
# Every register data pin and output port.
set level_slacks [endpoint_slacks [concat [all_registers -data_pins] [all_outputs]]]
puts $table [join [concat [list level] [slack_figures $level_slacks] [list "TNS over all paths [format %.1f [sta::total_negative_slack_cmd max]] ps"]] \t]
close $table
