source $::env(FLOW_DIR)/setup.tcl
read_db $::env(START)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
source $::env(FLOW_DIR)/sram_clock_check.tcl
source [file dirname [info script]]/common.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "net [$net getName] has no driver"
}

# GATE CLOCKS ONE LEVEL UP
# Each SRAM's gate takes its clock from the input of the buffer that drives the leaf whose input it
# takes now, so that the gate stands in for that buffer and the own buffer for the leaf, as in
# release 1.2. The gate and the own buffer keep their places at the leaf.
global_route -start_incremental
set rerouted {}
foreach ram [$block getInsts] {
  if {![string match fakeram* [[$ram getMaster] getName]]} {
    continue
  }
  set wrapper [string range [$ram getName] 0 end-[string length .u_macro]]
  set gate [$block findInst $wrapper.u_clock_gate.u_cell]
  set clock [$gate findITerm CLK]
  set leaf_net [$clock getNet]
  set upper [driver_of $leaf_net]
  set upper_net [[$upper findITerm A] getNet]
  $clock disconnect
  $clock connect $upper_net
  lappend rerouted $leaf_net $upper_net
  puts [format "SRAM %s: gate clock moved from %s to %s (input of %s, %s)" [$ram getName] \
    [$leaf_net getName] [$upper_net getName] [$upper getName] [[$upper getMaster] getName]]
}
check_sram_clock_gates $block

# ROUTING
# Only the nets that lost or gained a gate are routed again.
puts "clock nets routed again: [route_nets $rerouted $build/14_moved_drc.rpt]"

write_db $build/14_moved.odb
write_def $build/14_moved.def
