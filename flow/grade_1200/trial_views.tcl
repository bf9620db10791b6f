source $::env(FLOW_DIR)/setup.tcl
read_db $build/10_forward.odb

# TRIAL VIEWS
# The top's trials read the channel from global route and matched delay, with parasitics from
# global routes as the matched delay was sized on.
# Each corner is written in a session of its own, since a session with several corners gives every
# view the slow clock-to-output.
if {$::env(CORNER) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $build/$::env(LEVEL).lef
} else {
  set ::writing_views 1
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  source $platform/setRC.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_wire_rc -clock -layer $clock_wire_layer
  set_global_routing_layer_adjustment $signal_layers $routing_adjustment
  global_route
  estimate_parasitics -global_routing
  write_timing_model -library_name channel_$::env(CORNER) $build/channel_$::env(CORNER).lib
}
