source $::env(FLOW_DIR)/setup.tcl
read_db $build/7_placed.odb

# The view leaves out the ports' driving cell, which would otherwise be counted into every arc.
set ::writing_views 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

set corner $::env(CORNER)
write_timing_model -library_name channel_$corner $build/channel_$corner.lib
