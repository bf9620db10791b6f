source $::env(FLOW_DIR)/setup.tcl
read_db $build/final.odb

# HARD BLOCKS
# A block left without its view would drop every path through it from the model.
foreach block $::env(VIEW_BLOCKS) {
  if {[llength [get_lib_cells -quiet */$block]] == 0} {
    error "no timing view of $block is loaded"
  }
}

# CONSTRAINTS
# The view leaves out the ports' driving cell, which would otherwise be counted into every arc.
set ::writing_views 1
set ::clock_tree_built 1
read_sdc $::env(SDC)

read_spef $build/final_extracted.spef

set view $::env(VIEW)
write_timing_model -library_name $view $build/$view.lib
