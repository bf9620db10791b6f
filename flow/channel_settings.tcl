# FLOORPLAN
set utilization 0.50

# POWER GRID
set supply_pin_layer M6

# PLACEMENT
set place_density 0.62
set signal_layers M2-M6
set clock_layers M4-M6

# SCAN
# Chain index and the clock port of its domain. Chains 4 and 5 run on the receive strobes.
set scan_chains {
  0 core_clk
  1 core_clk
  2 core_clk
  3 core_clk
  4 tsv_rx_strb[0]
  5 tsv_rx_strb[1]
}
