# A clock source 400 ps late, which no tree can absorb
# expect: all levels|
set_clock_latency -source 400 [get_clocks core_clk]
