# FLOORPLAN
set utilization 0.50
# The outline is sized for 14% more cell area than synthesis gives at scan size, because taps,
# port buffers, the clock tree, hold padding and repair added 12% on the routed layout.
set cell_growth 1.14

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

# CLOCK TREE
# Clock wires are estimated on M5, where the trunks go, in place of the platform's far higher
# figure. Trees are built in SLVT, which keeps core_clk insertion well inside its 250 ps.
set clock_wire_layer M5
set clock_root_cell BUFx12f_ASAP7_75t_SL
set clock_buffer_cells {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set transmit_leaf_cell BUFx16f_ASAP7_75t_SL
set clock_tree_args {}

# TIMING REPAIR
# Hold keeps 10 ps in hand, because flat timing of the whole block reads hold inside a channel
# a few ps worse than the channel alone.
set setup_margin 10
set hold_margin 10

# MATCHED DELAY
# Sizes that the forwarding inverter and its matched delay may take, and those of each lane's
# inverter, which evens out the lanes of a group. Most are SLVT, as the transmit flops are, so
# that data and forwarded clock scale alike across corners. The LVT and RVT buffers give the
# matched delay finer and slower steps, which the routed layout needs.
set forward_inverter_cells {INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL INVx3_ASAP7_75t_SL INVx4_ASAP7_75t_SL INVx5_ASAP7_75t_SL}
set forward_delay_cells {
  BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx5_ASAP7_75t_SL
  BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L
  BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R
}
set lane_inverter_cells {INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL INVx3_ASAP7_75t_SL INVx4_ASAP7_75t_SL}
# A lane keeps its inverter unless another gains it this much, because routing a resized lane
# again moves it by up to about 1.5 ps.
set resize_gain 0.5

# ROUTING
# Global routing keeps a quarter of each layer's tracks in hand for the detailed router.
set routing_adjustment 0.25

# FILL
# Fill goes in after routing, so it takes plain fillers alone, since decap cells can break spacing to wires.
set fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
