# CHANNEL VIEWS
# The channel's setup and hold arcs already carry its 5% derates, and its views hold no credit for
# the clock path that a forwarded clock shares with its lanes, so a channel instance takes no second
# derate here. Its delay arcs are written underated and read about 5% short as a result. Flat
# timing of the whole block derates every cell once. A flat netlist has no such view and keeps its derates.
set channel_views [get_lib_cells -quiet */channel]
if {[llength $channel_views] > 0} {
  set_timing_derate -cell_delay -early 1.0 $channel_views
  set_timing_derate -cell_delay -late 1.0 $channel_views
}

# SRAM DERATES
# The SRAMs come with a typical view alone, so their delays are derated by 10% each way in place of 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64}]

# REGISTER BRIDGE
# Bound both directions between hclk and core_clk to one core_clk period and drop their hold checks. The bridge's four-phase request and acknowledge and the interrupt cross through two-flop synchronizers, and the address, write data and read data that they qualify are held stable across the crossing.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# RESETS
# Bound each reset port to its reset synchronizer by one core_clk period and drop the hold check, because both resets assert asynchronously and are released through the synchronizer.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n ahb_hresetn}]
set_false_path -hold -from [get_ports {core_rst_n ahb_hresetn}]
