source $::env(FLOW_DIR)/setup.tcl
read_db $build/final.odb

# The view leaves out the ports' driving cell, which would otherwise be counted into every arc.
set ::writing_views 1
set ::clock_tree_built 1
read_sdc $::env(SDC)

# The open extractor's parasitics, which sign-off reads too.
read_spef $build/final_extracted.spef

set corner $::env(CORNER)
write_timing_model -library_name channel_$corner $build/channel_$corner.lib
