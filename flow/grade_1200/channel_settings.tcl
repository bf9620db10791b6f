source $::env(RELEASE_FLOW_DIR)/channel_settings.tcl
