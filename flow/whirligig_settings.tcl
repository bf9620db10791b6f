# FLOORPLAN
set utilization 0.54

# POWER GRID
set supply_pin_layer M9

# PLACEMENT
set place_density 0.66
set signal_layers M2-M7
set clock_layers M4-M7

# SCAN
# The top stitches only its own chains. Chains 8 and up pass straight to the channels.
set scan_chains {
  0 core_clk
  1 core_clk
  2 core_clk
  3 core_clk
  4 core_clk
  5 core_clk
  6 core_clk
  7 hclk
}
