source $::env(FLOW_DIR)/setup.tcl
read_db $build/7_placed.odb

write_abstract_lef -bloat_occupied_layers $build/channel.lef
