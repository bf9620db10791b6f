source $::env(FLOW_DIR)/setup.tcl
read_db $build/3_scan.odb
read_sdc $::env(SDC)

source $::env(FLOW_DIR)/edge_common.tcl

# PORT BUFFERS
# Outputs that already leave through an inverter or buffer, such as the transmit lanes and the
# forwarded clocks, keep it as their port cell, so that no extra stage comes between flop and pin.
set kept {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  set cell [driver $net]
  if {$cell ne "" && [is_buffer $cell]} {
    lappend kept [$net getName]
  }
}
set_dont_touch [get_nets $kept]
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
unset_dont_touch [get_nets $kept]
puts "port buffers: [llength $kept] outputs keep their own inverter or buffer"

# PORT CELLS AT THE PINS
place_port_cells

# LANE GROUPS
# Transmit and capture flops go right behind their port cells. The transmit flop, its lane
# inverter and the forwarding cell all take SLVT, so that data and forwarded clock keep step
# across corners and the flop's clock-to-output stays short.
set vt SL
set placed 0
for {set g 0} {$g < 2} {incr g} {
  set fclk "tsv_tx_fclk\[$g\]"
  set delay [driver [port_net $fclk]]
  set invert [driver [[$delay findITerm A] getNet]]
  $delay swapMaster [$db findMaster BUFx2_ASAP7_75t_$vt]
  $invert swapMaster [$db findMaster INVx2_ASAP7_75t_$vt]
  place_at_edge $invert [pin_y $fclk] west

  for {set i 0} {$i < 74} {incr i} {
    set port "tsv_tx_data\[[expr {74 * $g + $i}]\]"
    set inverter [driver [port_net $port]]
    if {![string match INV* [[$inverter getMaster] getName]]} {
      error "$port leaves through [[$inverter getMaster] getName], not the lane inverter"
    }
    $inverter swapMaster [$db findMaster INVx2_ASAP7_75t_$vt]
    set flop [driver [[$inverter findITerm A] getNet]]
    $flop swapMaster [$db findMaster SDFHx4_ASAP7_75t_$vt]
    incr placed [place_at_edge $flop [pin_y $port] west]
  }

  for {set i 0} {$i < 74} {incr i} {
    set port "tsv_rx_data\[[expr {74 * $g + $i}]\]"
    foreach buffer [readers [port_net $port]] {
      foreach flop [readers [[$buffer findITerm Y] getNet]] {
        if {[is_flop $flop]} {
          incr placed [place_at_edge $flop [pin_y $port] west]
        }
      }
    }
  }
}
puts "edge flops: $placed placed behind their port cells"

write_db $build/4_edge.odb
write_def $build/4_edge.def
