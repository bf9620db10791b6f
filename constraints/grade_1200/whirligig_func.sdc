# MODE
set core_period 833
set hclk_period 4000
set lane_groups 8
set scan_enable 0
set own_chain_clocks [concat [lrepeat 7 core_clk] hclk]
source [file join [file dirname [info script]] .. common.sdc]

# HOST PORTS
port_delays core_clk 420 {host_wr_valid* host_wr_data*} {host_wr_ready* host_rd_*}

# TSV RECEIVE
# Valid 230 ps either side of the strobe edge at the pins.
receive_lane_delays 230 [expr {$core_period - 230}] pin

# TSV TRANSMIT
transmit_lane_delays 45

# AHB AND INTERRUPT
port_delays hclk 1800 {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready} {ahb_hreadyout ahb_hresp ahb_hrdata* irq}

# SCAN PORTS
# Scan ports are idle in func and take the same share of the period as in shift (4 ns of 10).
scan_port_delays [expr {0.4 * $core_period}]

source [file join [file dirname [info script]] .. whirligig.sdc]
