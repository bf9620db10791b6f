set corner $::env(CORNER)
set mode $::env(MODE)

# LIBRARIES
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# NETLISTS
# The channel is read as its own netlist, never as its timing view, so the top links through it.
read_verilog $::env(CHANNEL_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design whirligig

# PARASITICS
read_spef $::env(TOP_SPEF)
foreach instance [get_cells u_channel_*] {
  read_spef -path [get_full_name $instance] $::env(CHANNEL_SPEF)
}

# CONSTRAINTS
# The top's own constraints, then the channel's strobe crossings, which a flat view needs
# because the strobe domains now reach inside the channels.
set constraints [expr {[info exists ::env(CONSTRAINTS)] ? $::env(CONSTRAINTS) : "constraints"}]
set ::clock_tree_built 1
source $constraints/whirligig_$mode.sdc
source $constraints/channel.sdc

# CLOCK GATES IN SHIFT
# The timer passes no clock edge through an ICG whose SE is held at 1, which would leave every
# register behind a gate untimed in shift. The clock arc is the same whatever SE holds, so the
# gates' SE pins are held at 0 in this check instead.
if {$mode eq "shift"} {
  foreach gate [get_cells -hierarchical -quiet -filter "ref_name =~ ICGx*"] {
    set_case_analysis 0 [get_pins [get_full_name $gate]/SE]
  }
}

# A bad input for the checks' own tests adds its lines here.
if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
  source $::env(EXTRA_SDC)
}

# Every log names the period that its constraints gave.
puts "core_clk period [format %.1f [get_property [get_clocks core_clk] period]] ps"
