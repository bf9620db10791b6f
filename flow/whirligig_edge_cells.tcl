source $::env(FLOW_DIR)/setup.tcl
read_db $build/3_scan.odb
read_sdc $::env(SDC)

source $::env(FLOW_DIR)/edge_common.tcl

# PORT BUFFERS
# West ports run straight to the channels' pins, and their nets stay marked against every later
# repair and the clock tree builder. Outputs that already leave through a buffer keep it.
set straight {}
set kept {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set cell [driver $net]
  if {[port_side $bterm] eq "west"} {
    lappend straight [$net getName]
  } elseif {[$bterm getIoType] eq "OUTPUT" && $cell ne "" && [is_buffer $cell]} {
    lappend kept [$net getName]
  }
}
set_dont_touch [get_nets [concat $straight $kept]]
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
unset_dont_touch [get_nets $kept]
puts "port buffers: [llength $straight] ports run straight to a channel, [llength $kept] keep their own buffer"

# PORT CELLS AT THE PINS
place_port_cells

write_db $build/4_edge.odb
write_def $build/4_edge.def
