source $::env(FLOW_DIR)/setup.tcl
read_def $::env(DEF)

# ROUTING CHECK
# The router counts the markers of the whole layout and routes nothing.
detailed_route -check_only -output_drc $::env(MARKERS) -bottom_routing_layer M1 \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
