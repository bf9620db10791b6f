# The strobe of group 5 reaching its flops 600 ps late, as a tree that long would
# expect: SS|5|
set_clock_latency -source 600 [get_clocks rx_strb_5]
