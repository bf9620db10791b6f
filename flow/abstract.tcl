source $::env(FLOW_DIR)/setup.tcl
read_db $build/final.odb

write_abstract_lef -bloat_occupied_layers $build/$::env(LEVEL).lef
