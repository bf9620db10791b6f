# MODE
set core_period 941
set lane_groups 2
set scan_enable 0
set own_chain_clocks {}
source [file join [file dirname [info script]] common.sdc]

# HOST PORTS
# The top's 420 ps grows by its port buffer and the wire across the die margin to this pin, taken as 55 ps.
port_delays core_clk 475 {host_wr_valid host_wr_data*} {host_wr_ready host_rd_*}

# TSV RECEIVE
# The top's buffers can move a lane up to 10 ps against its strobe, so the top's 230 and 712 ps become 220 and 722.
receive_lane_delays 220 722 pin

# TSV TRANSMIT
# The top's buffers can move a lane up to 10 ps against its forwarded clock, so the top's 45 ps becomes 35.
transmit_lane_delays 35

# CONTROL AND SCAN PORTS
port_delays core_clk 470.5 {core_rst_n cfg_*} event_*
scan_port_delays 470.5

source [file join [file dirname [info script]] channel.sdc]
