set level $::env(LEVEL)
set out $::env(OUT)
set step [expr {[info exists ::env(STEP)] ? $::env(STEP) : "level"}]
file mkdir $out/cells

# LIBRARIES
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# SPARE KINDS
# A cluster's cells. Each is reached on the data input with the largest capacitance. Scan pins are
# left out, since a fix leaves them tied, and a flop is timed from its clock.
set kinds {
  INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AND2x2_ASAP7_75t_R
  OR2x2_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R XOR2x1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
}
if {$level eq "channel"} {
  lappend kinds XOR2x1_ASAP7_75t_SL NAND2x1_ASAP7_75t_SL
}
set load_cell NAND2x1_ASAP7_75t_R
set load_pin A

# Inputs and output of a cell, and the pin that a branch reaches.
proc read_pins {kind} {
  global inputs output tap
  set view [get_lib_cells -quiet */$kind]
  if {[llength $view] != 1} {
    error "$kind: found [llength $view] views in the libraries"
  }
  set inputs($kind) {}
  set tap($kind) ""
  set widest -1
  foreach pin [get_lib_pins -of_objects $view] {
    set name [get_property $pin name]
    switch [get_property $pin direction] {
      output {
        set output($kind) $name
      }
      input {
        lappend inputs($kind) $name
        set capacitance [get_property $pin capacitance]
        if {$name ni {SE SI} && ![get_property $pin is_register_clock] && $capacitance > $widest} {
          set tap($kind) $name
          set widest $capacitance
        }
      }
    }
  }
}

foreach kind [concat $kinds $load_cell] {
  read_pins $kind
}

# WIRE
# The platform's signal wire, which placement and repair also take for their estimates.
set wire_length 25.0
set segments 10
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_text [read $rc_file]
close $rc_file
if {![regexp {set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $rc_text -> wire_resistance wire_capacitance]} {
  error "no signal wire in $::env(PLATFORM_DIR)/setRC.tcl"
}

proc worse_slew {pin} {
  expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}

if {$step eq "level"} {
  # LEVEL
  # The sign-off run's own netlist and slow parasitics.
  set run $::env(RUN)
  set netlist $run/layout/final.v
  set spef $run/parasitics/SS.spef
  foreach file [list $netlist $spef] {
    if {![file readable $file]} {
      error "$file is missing"
    }
  }
  set spef_file [open $spef]
  set spef_head [read $spef_file 2000]
  close $spef_file
  if {![regexp {\*DESIGN "([^"]*)"} $spef_head -> spef_design] || $spef_design ne $level} {
    error "$spef does not hold the $level level"
  }
  read_verilog $netlist
  link_design $level
  read_spef $spef

  # CONSTRAINTS
  # The level's func constraints with propagated clocks, the 5% derates of every cell and wire, and
  # the same checks that sign-off turns on.
  set constraints [expr {[info exists ::env(CONSTRAINTS)] ? $::env(CONSTRAINTS) : "constraints"}]
  set ::clock_tree_built 1
  source $constraints/${level}_func.sdc
  set_operating_conditions -analysis_type on_chip_variation
  set sta_recovery_removal_checks_enabled 1
  set sta_gated_clock_checks_enabled 1

  # STAGE GROUPS
  # Named by hierarchy in the flat netlist. Each group's worst setup path ending at its instances and
  # starting from them.
  if {$level eq "channel"} {
    set stage_groups {
      "SEC-DED encoders"             {u_write_buffer.codeword*}
      "transmit lane steering"       {g_transmit*.u_transmit_lanes.*}
      "receive unshift"              {g_receive*.u_receive_reader.codeword*}
      "syndrome and correction"      {g_receive*.u_receive_decode.*}
      "receive error events"         {g_receive*.u_receive_event.*}
    }
  } else {
    set stage_groups {
      "event units"                  {u_event_unit_*}
      "counter engines"              {u_event_unit_*.u_counter_engine.*}
      "log writers"                  {u_event_unit_*.u_log_writer.*}
      "repair queue and interrupt"   {u_repair_queue.* u_irq_output.*}
      "AHB slave"                    {u_ahb_slave.*}
      "register bridge"              {u_register_bridge.*}
      "control registers"            {u_control_registers.*}
    }
  }

  # A bad input for the script's own test adds its groups here, a tab between name and patterns.
  if {[info exists ::env(EXTRA_GROUPS)] && $::env(EXTRA_GROUPS) ne ""} {
    set extra [open $::env(EXTRA_GROUPS)]
    foreach line [split [read $extra] "\n"] {
      if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
        continue
      }
      lassign [split $line "\t"] name patterns
      lappend stage_groups $name $patterns
    }
    close $extra
  }

  set registers {}
  foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
  }

  proc worst_path {direction cells} {
    set ends [find_timing_paths $direction $cells -path_delay max -group_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
      return {}
    }
    set path [lindex $ends 0]
    list [format %.1f [get_property $path slack]] \
      "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
  }

  set stage_rows [list [list group patterns registers "ending slack ps" "ending path" "starting slack ps" "starting path"]]
  foreach {name patterns} $stage_groups {
    set cells [get_cells -quiet $patterns]
    if {[llength $cells] == 0} {
      error "stage group '$name' ($patterns) matches no instance"
    }
    set count 0
    foreach cell $cells {
      incr count [dict exists $registers [get_full_name $cell]]
    }
    set ending [worst_path -to $cells]
    if {[llength $ending] == 0} {
      error "stage group '$name' ($patterns) has no timed endpoint"
    }
    set starting [worst_path -from $cells]
    if {[llength $starting] == 0} {
      set starting {none -}
    }
    lappend stage_rows [concat [list $name $patterns $count] $ending $starting]
  }
  set stages [open $out/stages.tsv w]
  foreach row $stage_rows {
    puts $stages [join $row \t]
  }
  close $stages

  # TYPICAL OLD DRIVER
  # The logic cell at the median drive resistance over the level's logic instances, unless OLD_DRIVER
  # names one. A branch's cost grows with the driver's resistance, and the most common cell at both
  # levels is the weakest inverter (INVxp33), which would overstate it. Registers, buffers, clock
  # gates and tie cells are left out, because a fix taps the logic and nearly every buffer is a hold,
  # port or repair buffer.
  set census {}
  foreach instance [get_cells *] {
    set name [get_full_name $instance]
    set view [get_lib_cells -quiet -of_objects $instance]
    if {[llength $view] == 0 || [string match spare_* $name] || [dict exists $registers $name]} {
      continue
    }
    set cell [get_property $view name]
    if {[$view is_buffer] || [string match {ICG*} $cell] || [string match {TIE*} $cell]} {
      continue
    }
    dict incr census $cell
  }
  set resistances {}
  set logic_count 0
  dict for {cell count} $census {
    set resistance 0.0
    foreach pin [get_lib_pins -of_objects [get_lib_cells */$cell] -filter "direction == output"] {
      set resistance [expr {max($resistance, [get_property $pin drive_resistance])}]
    }
    dict set resistances $cell $resistance
    incr logic_count $count
  }
  set passed 0
  foreach {old_driver resistance} [lsort -stride 2 -index 1 -real $resistances] {
    incr passed [dict get $census $old_driver]
    if {2 * $passed >= $logic_count} {
      break
    }
  }
  if {[info exists ::env(OLD_DRIVER)] && $::env(OLD_DRIVER) ne ""} {
    set old_driver $::env(OLD_DRIVER)
  }
  if {![dict exists $census $old_driver]} {
    error "old driver $old_driver is not used in the level"
  }
  read_pins $old_driver

  proc median {values} {
    if {[llength $values] == 0} {
      error "median of no values"
    }
    set sorted [lsort -real $values]
    lindex $sorted [expr {[llength $sorted] / 2}]
  }

  # Its input slew and its load (pins and wire) at SS, the medians over its instances. Spares of
  # its kind are left out as in the census, since their inputs are tied and their outputs open.
  set slews {}
  set loads {}
  set scene [sta::cmd_scene]
  foreach instance [get_cells * -filter "ref_name == $old_driver"] {
    if {[string match spare_* [get_full_name $instance]]} {
      continue
    }
    foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
      lappend slews [worse_slew $pin]
    }
    set net [get_nets -quiet -of_objects [get_pins -of_objects $instance -filter "direction == output"]]
    if {[llength $net]} {
      lappend loads [expr {1e15 * [$net capacitance $scene max]}]
    }
  }
  set old_slew [median $slews]
  set old_load [median $loads]

  # A spare flop's clock slew, the median at the level's register clock pins.
  set clock_slews {}
  foreach pin [all_registers -clock_pins] {
    if {![string match spare_* [get_full_name $pin]]} {
      lappend clock_slews [worse_slew $pin]
    }
  }
  set clock_slew [median $clock_slews]

  set figures [open $out/level.tsv w]
  foreach {name value} [list \
      "core_clk period ps" [format %.1f [get_property [get_clocks core_clk] period]] \
      "worst setup slack ps" [format %.1f [worst_slack -max]] \
      "old driver" $old_driver \
      "old driver instances" "[dict get $census $old_driver] of $logic_count logic cells" \
      "old driver resistance kohm" [format %.2f [dict get $resistances $old_driver]] \
      "most common logic cell" [lindex [lsort -stride 2 -index 1 -integer -decreasing $census] 0] \
      "old driver input slew ps" [format %.1f $old_slew] \
      "old driver load fF" [format %.2f $old_load] \
      "register clock slew ps" [format %.1f $clock_slew] \
      "wire um" $wire_length \
      "wire ohm per um" [format %.1f [expr {1000 * $wire_resistance}]] \
      "wire fF per um" [format %.4f $wire_capacitance] \
      "load" "$load_cell $load_pin"] {
    puts $figures "$name\t$value"
  }
  close $figures

  # CELL MODEL
  # For each kind: the old driver alone and with a 25 um branch to the spare's pin, and the spare
  # with every input on a port, driving the typical load over 25 um. The wires are RC ladders.
  set ports {old_alone_in clock}
  set body {}
  set nets {}
  lappend body "  $old_driver old_alone ([join [lmap pin $inputs($old_driver) { format ".%s(old_alone_in)" $pin }] ", "], .$output($old_driver)(alone));"
  lappend nets [list alone old_alone:$output($old_driver) {}]
  foreach kind $kinds {
    set driver_pins [lmap pin $inputs($old_driver) { format ".%s(old_${kind}_in)" $pin }]
    lappend ports old_${kind}_in
    lappend body "  $old_driver old_$kind ([join $driver_pins ", "], .$output($old_driver)(tap_$kind));"
    lappend body "  $kind tapped_$kind (.$tap($kind)(tap_$kind));"
    lappend nets [list tap_$kind old_$kind:$output($old_driver) tapped_$kind:$tap($kind)]

    set spare_pins {}
    foreach pin $inputs($kind) {
      if {$pin eq "CLK"} {
        lappend spare_pins ".CLK(clock)"
      } else {
        lappend ports spare_${kind}_$pin
        lappend spare_pins ".$pin\(spare_${kind}_$pin)"
      }
    }
    lappend body "  $kind spare_$kind ([join $spare_pins ", "], .$output($kind)(out_$kind));"
    set load_pins [list ".$load_pin\(out_$kind)"]
    foreach pin $inputs($load_cell) {
      if {$pin ne $load_pin} {
        lappend ports load_${kind}_$pin
        lappend load_pins ".$pin\(load_${kind}_$pin)"
      }
    }
    lappend body "  $load_cell load_$kind ([join $load_pins ", "]);"
    lappend nets [list out_$kind spare_$kind:$output($kind) load_$kind:$load_pin]
  }

  set model [open $out/cells/model.v w]
  puts $model "module spare_cells ([join $ports ", "]);"
  puts $model "  input [join $ports ", "];"
  puts $model [join $body "\n"]
  puts $model "endmodule"
  close $model

  # The old driver's own load sits on its output node, the branch after it.
  set parasitics [open $out/cells/model.spef w]
  puts $parasitics "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"spare_cells\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\""
  puts $parasitics "*DESIGN_FLOW \"PIN_CAP NONE\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]"
  puts $parasitics "*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 KOHM\n*L_UNIT 1 HENRY\n"
  set segment_resistance [expr {$wire_resistance * $wire_length / $segments}]
  set segment_capacitance [expr {$wire_capacitance * $wire_length / $segments}]
  foreach net $nets {
    lassign $net name driver sink
    set own [expr {[string match tap_* $name] || $name eq "alone" ? $old_load : 0.0}]
    if {$sink eq ""} {
      puts $parasitics "*D_NET $name $own\n*CONN\n*I $driver O\n*CAP\n1 $driver $own\n*END\n"
      continue
    }
    set nodes [list $driver]
    for {set node 1} {$node < $segments} {incr node} {
      lappend nodes $name:$node
    }
    lappend nodes $sink
    puts $parasitics "*D_NET $name [expr {$own + $wire_capacitance * $wire_length}]\n*CONN\n*I $driver O\n*I $sink I\n*CAP"
    set index 0
    foreach node $nodes {
      set share [expr {$node in [list $driver $sink] ? 0.5 : 1.0}]
      puts $parasitics "[incr index] $node [expr {$share * $segment_capacitance + ($node eq $driver ? $own : 0.0)}]"
    }
    puts $parasitics "*RES"
    for {set node 0} {$node < $segments} {incr node} {
      puts $parasitics "[expr {$node + 1}] [lindex $nodes $node] [lindex $nodes $node+1] $segment_resistance"
    }
    puts $parasitics "*END\n"
  }
  close $parasitics

  # Inputs arrive at 0 on a virtual clock, the old drivers at their median slew, the flops' clock at
  # the registers' median.
  set sdc [open $out/cells/model.sdc w]
  puts $sdc "create_clock -name launch -period 10000"
  puts $sdc "create_clock -name clock -period 10000 \[get_ports clock\]"
  puts $sdc "set_propagated_clock \[get_clocks clock\]"
  puts $sdc "set_input_delay 0 -clock launch \[get_ports {old_* spare_* load_*}\]"
  puts $sdc "set_input_transition $old_slew \[get_ports old_*\]"
  puts $sdc "set_input_transition $clock_slew \[get_ports clock\]"
  puts $sdc "set_timing_derate -early 0.95\nset_timing_derate -late 1.05"
  close $sdc

  # The timer cannot link a second design into a session that holds constraints, so the cells are
  # timed by this script again in a session of their own.
  set ::env(STEP) cells
  set ::env(OLD_DRIVER) $old_driver
  exec [info nameofexecutable] -no_splash -threads 1 -exit [info script] >@ stdout 2>@ stderr
  exit
}

# CELL TIMING
set old_driver $::env(OLD_DRIVER)
read_pins $old_driver
read_verilog $out/cells/model.v
link_design spare_cells
read_spef $out/cells/model.spef
read_sdc $out/cells/model.sdc

proc arrivals {pin} {
  set pin [get_pins $pin]
  list [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]
}

proc later {after before} {
  expr {max([lindex $after 0] - [lindex $before 0], [lindex $after 1] - [lindex $before 1])}
}

# A full search must come before pin arrivals are read, or the timer crashes.
worst_slack -max

# Each spare's inputs take the slew at the end of its branch.
set alone [arrivals old_alone/$output($old_driver)]
foreach kind $kinds {
  set old($kind) [arrivals old_$kind/$output($old_driver)]
  set branch($kind) [arrivals tapped_$kind/$tap($kind)]
  set end_pin [get_pins tapped_$kind/$tap($kind)]
  set rise [get_property $end_pin slew_max_rise]
  set fall [get_property $end_pin slew_max_fall]
  set slew($kind) [expr {max($rise, $fall)}]
  set spare_ports [get_ports -quiet spare_${kind}_*]
  set_input_transition -rise $rise $spare_ports
  set_input_transition -fall $fall $spare_ports
}

# Search again with the branches' slews
worst_slack -max

set table [open $out/cells.tsv w]
puts $table [join {cell "branch pin" arc "driver extra ps" "wire in ps" "input slew ps" "cell rise ps" "cell fall ps" \
  "wire out ps" "load slew ps" "total ps"} \t]
foreach kind $kinds {
  set driver_extra [later $old($kind) $alone]
  set wire_in [later $branch($kind) $old($kind)]
  lassign [arrivals spare_$kind/$output($kind)] cell_rise cell_fall
  set load_pin_path load_$kind/$load_pin
  set wire_out [later [arrivals $load_pin_path] [list $cell_rise $cell_fall]]
  set load_slew [worse_slew [get_pins $load_pin_path]]
  # A flop's total starts at its clock. The branch to its D counts against the path that ends there.
  set total [expr {max($cell_rise, $cell_fall) + $wire_out}]
  set arc "CLK to $output($kind)"
  if {"CLK" ni $inputs($kind)} {
    set total [expr {$total + $driver_extra + $wire_in}]
    set arc "worst input to $output($kind)"
  }
  set row [list $kind $tap($kind) $arc]
  foreach value [list $driver_extra $wire_in $slew($kind) $cell_rise $cell_fall $wire_out $load_slew $total] {
    lappend row [format %.1f $value]
  }
  puts $table [join $row \t]
}
close $table
