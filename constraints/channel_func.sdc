# MODE
set core_period 941
set lane_groups 2
set scan_enable 0
set own_chain_clocks {}
source [file join [file dirname [info script]] common.sdc]

# HOST PORTS
# The top's 420 ps plus 55 ps held for the top's side. The wire across the die margin takes about 1 ps, and the
# rest keeps room for a port buffer at the top, which the chip may add.
port_delays core_clk 475 {host_wr_valid host_wr_data*} {host_wr_ready host_rd_*}

# TSV RECEIVE
# The top's 230 and 712 ps less 10 ps held for the top's side, where port buffers on a lane and its strobe can
# differ by that much.
receive_lane_delays 220 722 pin

# TSV TRANSMIT
# The top's 45 ps less 10 ps held for port buffers on a lane and its forwarded clock at the top.
transmit_lane_delays 35

# CONTROL AND SCAN PORTS
port_delays core_clk 470.5 {core_rst_n cfg_*} event_*
scan_port_delays 470.5

source [file join [file dirname [info script]] channel.sdc]
