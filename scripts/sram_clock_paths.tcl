set corner $::env(CORNER)
set out $::env(OUT)
file mkdir $out

# LIBRARIES AND NETLIST
# The top alone, with the channel's timing view of the same corner.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design whirligig
read_spef $::env(SPEF)

# CONSTRAINTS
set ::clock_tree_built 1
source $::env(SDC)
sta::worst_slack_cmd max

# PLACEMENT
# Cell sizes and the SRAM clock pin from the LEFs, places from the run's DEF. Every SRAM stands in
# orientation N, and any other orientation stops the session rather than place its pin wrongly.
set sizes {}
set clock_pin_offsets {}
foreach lef $::env(LEFS) {
  set handle [open $lef]
  set macro ""
  set pin ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
      set pin ""
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height] && $macro ne ""} {
      dict set sizes $macro [list $width $height]
    } elseif {$pin eq "clk" && [regexp {^\s*RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> x0 y0 x1 y1]
        && ![dict exists $clock_pin_offsets $macro]} {
      dict set clock_pin_offsets $macro [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
    }
  }
  close $handle
}

set places {}
set units ""
set handle [open $::env(DEF)]
while {[gets $handle line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS ([0-9]+)} $line -> units]} {
    continue
  }
  if {[regexp {^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*([-0-9]+)\s+([-0-9]+)\s*\)\s+(\S+)} $line -> name master x y orient]
      && ([string match clkbuf_leaf_*_core_clk $name] || [string match *.u_macro $name])} {
    dict set places $name [list $master [expr {double($x) / $units}] [expr {double($y) / $units}] $orient]
  }
}
close $handle
if {$units eq ""} {
  error "no DISTANCE MICRONS in $::env(DEF)"
}

proc center {name} {
  lassign [dict get $::places $name] master x y orient
  if {![dict exists $::sizes $master]} {
    error "no LEF size for $master"
  }
  lassign [dict get $::sizes $master] width height
  if {$orient in {E W FE FW}} {
    lassign [list $height $width] width height
  }
  return [list [expr {$x + $width / 2.0}] [expr {$y + $height / 2.0}]]
}

# HELPERS
proc arrival {pin} {
  get_property [get_pins $pin] arrival_max_rise
}

proc driver {net} {
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      return $pin
    }
  }
  return ""
}

proc ps {value} {
  format %.1f $value
}

# The capture clock path of the worst hold check into PINS, which the timer takes late, line by
# line from the expanded report. Stage 0 is the port and stage N the cell whose pins a row names,
# so the sink stands one stage beyond the last buffer or gate. It is empty where no hold check
# reaches PINS, and a line that is not understood stops the session.
proc clock_stages {pins sink} {
  set sink_name [get_full_name $sink]
  with_output_to_variable text [list report_checks -path_delay min -to $pins -group_path_count 1 \
    -format full_clock_expanded -fields {slew capacitance input_pin net fanout} -digits 3]
  set start [string first "data arrival time" $text]
  if {$start < 0} {
    return {}
  }
  set rows {}
  set net ""
  set stage 0
  set inside 0
  foreach line [split [string range $text $start end] "\n"] {
    if {[string match "*clock core_clk (rise edge)" $line]} {
      set inside 1
      continue
    }
    if {!$inside || [string trim $line] eq "" || [string match "*clock source latency" $line]} {
      continue
    }
    if {[regexp {clock uncertainty|clock reconvergence|library hold|data required} $line]} {
      break
    }
    if {[regexp {^\s+(\S+) \(net\)$} $line -> name]} {
      set net $name
      lset rows end 3 $net
      continue
    }
    set words [regexp -all -inline {\S+} $line]
    set edge [lsearch -regexp $words {^[\^v]$}]
    if {$edge < 0 || $edge + 3 != [llength $words]} {
      error "unparsed line in the clock path to $sink_name: $line"
    }
    lassign [lrange $words $edge+1 end] pin cell
    set cell [string trim $cell "()"]
    set numbers [lrange $words 0 $edge-1]
    if {[llength $numbers] == 5} {
      lassign $numbers fanout cap slew delay time
      set kind [expr {$cell eq "in" ? "port" : "output"}]
      set net ""
    } elseif {[llength $numbers] == 3} {
      lassign $numbers slew delay time
      lassign {- -} fanout cap
      set kind input
      incr stage
    } else {
      error "unparsed line in the clock path to $sink_name: $line"
    }
    lappend rows [list $stage $pin $kind $net $cell $fanout $cap $slew $delay $time]
  }
  if {[llength $rows] == 0 || [lindex $rows end 1] ne $sink_name} {
    error "the clock path of the hold check does not end at $sink_name"
  }
  set reported [lindex $rows end end]
  set timer [get_property $sink arrival_max_rise]
  if {abs($reported - $timer) > 0.01} {
    error "clock path to $sink_name ends at $reported ps, the timer's arrival is $timer ps"
  }
  return $rows
}

# TOP FLIP-FLOPS
# The top's own flip-flops alone: the SRAM pins and the channels' clock pins are counted apart.
set top_flops {}
set others {}
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[regexp {^(DFF|SDF)} $cell]} {
    lappend top_flops [get_property $pin arrival_max_rise]
  } elseif {[string match fakeram* $cell] || $cell eq "channel"} {
    dict incr others $cell
  } else {
    error "register clock pin [get_full_name $pin] of $cell is neither a flip-flop, an SRAM nor a channel"
  }
}
if {[llength $top_flops] == 0} {
  error "no core_clk flip-flop at the top"
}
puts "core_clk registers apart from the flip-flops: $others"

# SRAMS
set leaves [lsort -dictionary [lmap name [dict keys $places] {
  expr {[string match clkbuf_leaf_* $name] ? $name : [continue]}
}]]
if {[llength $leaves] == 0} {
  error "no clkbuf_leaf_*_core_clk placed in $::env(DEF)"
}
set rams [lsort [lmap cell [get_cells *.u_macro] {get_full_name $cell}]]
if {[llength $rams] != 8} {
  error "expected 8 SRAMs, found [llength $rams]"
}

set stage_rows {}
set summary_rows {}
foreach ram $rams {
  set wrapper [string range $ram 0 end-[string length .u_macro]]
  set gate $wrapper.u_clock_gate.u_cell
  set buffer ${ram}_clock_buffer
  set master [get_property [get_cells $ram] ref_name]

  # NEAREST LEAF
  # The leaf buffer whose centre lies nearest to the SRAM's clock pin, by the same measure as the
  # tree scripts use, taken from placement alone and then set against the gate's clock net.
  if {![dict exists $places $ram] || ![dict exists $clock_pin_offsets $master]} {
    error "$ram has no place in $::env(DEF) or its master $master no clk pin in the LEFs"
  }
  lassign [dict get $places $ram] - ram_x ram_y orient
  if {$orient ne "N"} {
    error "$ram stands in orientation $orient"
  }
  lassign [dict get $clock_pin_offsets $master] offset_x offset_y
  set pin_x [expr {$ram_x + $offset_x}]
  set pin_y [expr {$ram_y + $offset_y}]
  set ranked {}
  foreach leaf $leaves {
    lassign [center $leaf] leaf_x leaf_y
    lappend ranked [list $leaf [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]]
  }
  set ranked [lsort -real -index 1 [lsort -dictionary -index 0 $ranked]]
  lassign [lindex $ranked 0] leaf distance
  lassign [lindex $ranked 1] next_leaf next_distance

  set gate_net [get_nets -of_objects [get_pins $gate/CLK]]
  set gate_net_name [get_full_name $gate_net]
  set gate_driver [driver $gate_net]
  set leaf_net [get_nets -of_objects [get_pins $leaf/A]]
  set upper_driver [driver $leaf_net]
  set upper_net ""
  if {$upper_driver ne ""} {
    set upper_cell [get_full_name [get_cells -of_objects $upper_driver]]
    set upper_net [get_full_name [get_nets -of_objects [get_pins $upper_cell/A]]]
  }
  if {[get_full_name $leaf_net] eq $gate_net_name} {
    set relation "leaf input"
  } elseif {$upper_net eq $gate_net_name} {
    set relation "one level above the leaf"
  } else {
    set relation "elsewhere"
  }
  set sinks [get_pins -of_objects $gate_net -filter "direction == input"]
  set gates_on_net [llength [lmap pin $sinks {expr {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]] ? $pin : [continue]}}]]

  # LEAF FLOPS
  set leaf_flops {}
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $leaf/Y]] -filter "direction == input"] {
    if {[get_property $pin is_register_clock] && [regexp {^(DFF|SDF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend leaf_flops [list $pin [get_property $pin arrival_max_rise]]
    }
  }
  if {[llength $leaf_flops] == 0} {
    error "$leaf drives no flip-flop"
  }
  set times [lmap entry $leaf_flops {lindex $entry 1}]

  # CLOCK PATHS
  # The SRAM through any of its inputs, and the leaf's latest flop through its data pins; a flop
  # without a hold check in this mode gives way to the next latest.
  set inputs [get_pins -of_objects [get_cells $ram] -filter "direction == input"]
  set inputs [lmap pin $inputs {expr {[get_property $pin lib_pin_name] ne "clk" ? $pin : [continue]}}]
  set ram_rows [clock_stages $inputs [get_pins $ram/clk]]
  if {$ram_rows eq ""} {
    error "no hold check into $ram"
  }
  set flop_rows ""
  foreach entry [lsort -real -decreasing -index 1 $leaf_flops] {
    set clock_pin [lindex $entry 0]
    set data [get_pins -of_objects [get_cells -of_objects $clock_pin] -filter "direction == input"]
    set data [lmap pin $data {expr {![get_property $pin is_register_clock] ? $pin : [continue]}}]
    set flop_rows [clock_stages $data $clock_pin]
    if {$flop_rows ne ""} {
      break
    }
  }
  if {$flop_rows eq ""} {
    error "no flop of $leaf has a hold check"
  }
  foreach {path rows} [list sram $ram_rows flop $flop_rows] {
    foreach row $rows {
      lappend stage_rows [list $corner $ram $path {*}$row]
    }
  }

  lappend summary_rows [list $corner $ram $master $gate_net_name \
    [expr {$gate_driver eq "" ? "-" : [get_full_name $gate_driver]}] [llength $sinks] $gates_on_net \
    $leaf [get_full_name $leaf_net] $relation [format %.2f $distance] $next_leaf [format %.2f $next_distance] \
    [expr {[lindex $ram_rows end 0] - 1}] [expr {[lindex $flop_rows end 0] - 1}] [lindex $flop_rows end 1] \
    [ps [arrival $gate/CLK]] [ps [arrival $gate/GCLK]] [ps [arrival $buffer/A]] [ps [arrival $buffer/Y]] \
    [ps [arrival $ram/clk]] [ps [get_property [get_pins $ram/clk] slew_max_rise]] \
    [ps [arrival $leaf/A]] [ps [arrival $leaf/Y]] [llength $times] [ps [tcl::mathfunc::min {*}$times]] \
    [ps [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]] [ps [tcl::mathfunc::max {*}$times]]]
}

# TABLES
# Written only once every SRAM has its rows, so that a session that stops leaves none.
set origin "# scripts/sram_clock_paths.tcl (make clocks-diagnosis) on $::env(NETLIST), $corner"
set table [open $out/stages_$corner.tsv w]
puts $table $origin
puts $table [join {corner sram path stage pin kind net cell fanout cap_ff slew_ps delay_ps arrival_ps} \t]
foreach row $stage_rows {
  puts $table [join $row \t]
}
close $table

set table [open $out/summary_$corner.tsv w]
puts $table $origin
puts $table [join {corner sram master gate_net gate_net_driver gate_net_sinks gate_net_gates leaf leaf_net relation
  leaf_distance_um next_leaf next_distance_um sram_stages flop_stages flop gate_clk_ps gate_gclk_ps buffer_in_ps buffer_out_ps sram_clk_ps
  sram_slew_ps leaf_in_ps leaf_out_ps leaf_flops leaf_earliest_ps leaf_mean_ps leaf_latest_ps} \t]
foreach row $summary_rows {
  puts $table [join $row \t]
}
puts $table [join [list $corner "top flip-flops" [llength $top_flops] [ps [tcl::mathfunc::min {*}$top_flops]] \
  [ps [expr {[tcl::mathop::+ {*}$top_flops] / [llength $top_flops]}]] [ps [tcl::mathfunc::max {*}$top_flops]]] \t]
close $table
puts "SRAM clock paths: [llength $rams] SRAMs, [llength $top_flops] top flip-flops, $corner"
