# MODE
set core_period 10000
set hclk_period 10000
set lane_groups 8
set scan_enable 1
set own_chain_clocks [concat [lrepeat 7 core_clk] hclk]
source [file join [file dirname [info script]] common.sdc]

# PORTS
port_delays core_clk 4000 {host_wr_valid* host_wr_data*} {host_wr_ready* host_rd_* tsv_tx_data*}

# TSV RECEIVE
# The stack, not the tester, drives these lanes, and keeps them valid 230 ps either side of its strobe edge at the pins in every mode.
receive_lane_delays 230 9770 pin
port_delays hclk 4000 {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready} {ahb_hreadyout ahb_hresp ahb_hrdata* irq}
scan_port_delays 4000

source [file join [file dirname [info script]] whirligig.sdc]
