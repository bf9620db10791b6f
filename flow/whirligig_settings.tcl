# FLOORPLAN
set utilization 0.54
# The strip is sized for 14% more cell area than synthesis gives at scan size, SRAMs aside,
# because taps, port buffers, the clock tree, hold padding and repair added 10% on the routed layout.
set cell_growth 1.14

# The west ports' buffers stand in a column between the pins and the channels, which takes 3.2 um
# of rows and the 2 um cut beside the channels out of the strip. A step of 1.728 um keeps the
# channels' pins on the top's tracks.
set port_buffer_column 5.184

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

# CLOCK TREE
# Clock wires are estimated on M5, where the trunks go. The tree reaches the channels' core_clk
# pins, balanced by their models' own insertion, and the top's registers.
set clock_wire_layer M5
set clock_root_cell BUFx12f_ASAP7_75t_SL
set clock_buffer_cells {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}

# Trees are built on core_clk and hclk alone. The strobes run straight from the west pins to the
# channels, where their own trees start.
set clock_tree_args {-clk_nets {core_clk hclk}}

# TIMING REPAIR
set setup_margin 10
set hold_margin 10

# ROUTING
set routing_adjustment 0.25

# FILL
# Fill goes in after routing, so it takes plain fillers alone, since decap cells can break spacing to wires.
set fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
