# RECEIVE STROBES TO CORE_CLK
# Bound every path from a strobe domain to one core_clk period and drop its hold check. These are the Gray write pointer and the domain's reset state, each into a two-flop synchronizer, and FIFO words, read no earlier than the edge at which the synchronized write pointer shows them written, or else forced to zero in C2 by the slip check.
for {set group 0} {$group < $lane_groups} {incr group} {
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks rx_strb_$group] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks rx_strb_$group] -to [get_clocks core_clk]
}

# CORE_CLK TO RECEIVE STROBES
# Bound the core reset's way into each strobe domain's reset synchronizer to one core_clk period and drop its hold check, because that synchronizer asserts asynchronously and releases on the strobe.
for {set group 0} {$group < $lane_groups} {incr group} {
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_strb_$group]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_strb_$group]
}
