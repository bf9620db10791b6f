source $::env(FLOW_DIR)/setup.tcl
read_db $build/$::env(DETAIL_INPUT)

set_routing_layers -signal $signal_layers -clock $clock_layers

# DETAILED ROUTE
detailed_route -output_drc $build/route_drc.rpt -bottom_routing_layer M1 \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1

write_db $build/11_route.odb
write_def $build/11_route.def
