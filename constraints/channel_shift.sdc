# MODE
set core_period 10000
set lane_groups 2
set scan_enable 1
set own_chain_clocks {}
source [file join [file dirname [info script]] common.sdc]

# WEST PORTS
# The top's 4 ns grows by the same 55 ps as in func.
port_delays core_clk 4055 {host_wr_valid host_wr_data*} {host_wr_ready host_rd_* tsv_tx_data*}

# TSV RECEIVE
# The stack's window around its strobe at the pins, as in func: the top's 230 ps and 9.770 ns less 10 ps held for the top's side.
receive_lane_delays 220 9780 pin

# EAST PORTS
port_delays core_clk 5000 {core_rst_n cfg_*} event_*
scan_port_delays 5000

source [file join [file dirname [info script]] channel.sdc]
