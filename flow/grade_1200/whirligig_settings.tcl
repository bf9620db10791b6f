source $::env(RELEASE_FLOW_DIR)/whirligig_settings.tcl
