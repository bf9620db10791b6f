source $::env(FLOW_DIR)/setup.tcl
read_db $build/4_edge.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL PLACEMENT
global_placement -density $place_density -timing_driven

write_db $build/5_global.odb
write_def $build/5_global.def
