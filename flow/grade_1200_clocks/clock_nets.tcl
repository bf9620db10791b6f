source $::env(FLOW_DIR)/setup.tcl
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

set block [ord::get_db_block]
set corner $::env(CORNER_NAME)
set table [open $::env(OUT) w]

proc figure {value} {
  return [expr {$value eq "" ? "none" : [format %.1f $value]}]
}

# SRAM CLOCKS
# For each SRAM: its gate's clock net, with the arrival at the gate's output and at the SRAM pin.
# Then that net and the one above it: load, and the arrival and slew at each sink.
set nets {}
foreach ram [$block getInsts] {
  if {![string match fakeram* [[$ram getMaster] getName]]} {
    continue
  }
  set wrapper [string range [$ram getName] 0 end-[string length .u_macro]]
  set gate $wrapper.u_clock_gate.u_cell
  set net [[[$block findInst $gate] findITerm CLK] getNet]
  puts $table [join [list sram $corner [$ram getName] [$net getName] \
    [figure [get_property [get_pins $gate/CLK] arrival_max_rise]] \
    [figure [get_property [get_pins $gate/GCLK] arrival_max_rise]] \
    [figure [get_property [get_pins [$ram getName]/clk] arrival_max_rise]] \
    [figure [get_property [get_pins [$ram getName]/clk] slew_max_rise]]] \t]
  dict set nets [$net getName] 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set nets [[[[$iterm getInst] findITerm A] getNet] getName] 1
    }
  }
}

# UPPER NETS
foreach name [dict keys $nets] {
  set net [get_nets $name]
  set load [sta::format_capacitance [$net capacitance [sta::cmd_corner] max] 3]
  foreach pin [get_pins -of_objects $net] {
    set direction [get_property $pin direction]
    puts $table [join [list net $corner $name $load [get_full_name $pin] $direction \
      [get_property [get_property $pin instance] ref_name] \
      [figure [get_property $pin arrival_max_rise]] [figure [get_property $pin slew_max_rise]]] \t]
  }
}

# TOP FLIP-FLOPS
# Every core_clk flip-flop of the top, by its clock pin's late arrival. SRAMs and clock gates are left out.
set arrivals {}
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  if {![regexp {^(SDF|DFF)} [get_property [get_property $pin instance] ref_name]]} {
    continue
  }
  lappend arrivals [get_property $pin arrival_max_rise]
}
if {[llength $arrivals] == 0} {
  error "no core_clk flip-flop found"
}
puts $table [join [list flops $corner [llength $arrivals] [figure [tcl::mathfunc::min {*}$arrivals]] \
  [figure [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]] [figure [tcl::mathfunc::max {*}$arrivals]]] \t]
close $table
