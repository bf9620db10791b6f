source $::env(RELEASE_FLOW_DIR)/channel_settings.tcl

# THRESHOLD RECOVERY
# Slack that a path must keep at placement for its cells to go back to a higher threshold. Paths
# lost up to 64 ps from placement to global route in the first trial.
set threshold_margin 80
