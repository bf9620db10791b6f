# MODE
set core_period 833
set lane_groups 2
set scan_enable 0
set own_chain_clocks {}
source [file join [file dirname [info script]] .. common.sdc]

# HOST PORTS
# The top's 420 ps plus 55 ps held for the top's side, which does not follow the period.
port_delays core_clk 475 {host_wr_valid host_wr_data*} {host_wr_ready host_rd_*}

# TSV RECEIVE
# Data is valid 230 ps either side of the strobe edge at the top's pins, so the far edge is the
# period less 230 ps. Both edges move 10 ps out for port buffers on a lane and its strobe at the top.
receive_lane_delays 220 [expr {$core_period - 230 + 10}] pin

# TSV TRANSMIT
transmit_lane_delays 35

# CONTROL AND SCAN PORTS
# Registered on both sides, half the period each.
port_delays core_clk [expr {$core_period / 2.0}] {core_rst_n cfg_*} event_*
scan_port_delays [expr {$core_period / 2.0}]

source [file join [file dirname [info script]] .. channel.sdc]
