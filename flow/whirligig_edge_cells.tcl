source $::env(FLOW_DIR)/setup.tcl
read_db $build/3_scan.odb
read_sdc $::env(SDC)

source $::env(FLOW_DIR)/edge_common.tcl

# PORT BUFFERS
# Outputs that already leave through a buffer keep it.
set kept {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set cell [driver $net]
  if {[port_side $bterm] ne "west" && [$bterm getIoType] eq "OUTPUT" && $cell ne "" && [is_buffer $cell]} {
    lappend kept [$net getName]
  }
}
set_dont_touch [get_nets $kept]
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
unset_dont_touch [get_nets $kept]
puts "port buffers: [llength $kept] outputs keep their own buffer"

# PORT CELLS AT THE PINS
place_port_cells

# WEST BUFFER COLUMN
# Every west port but the strobes reaches its channel pin through one buffer in the column. The
# strobes are clocks, which buffer_ports passes over, and run straight to the channels' trees,
# because a buffer of their own would add its delay to the strobe insertion. The buffers and both
# of their nets are marked against repair and the tree builder, so that the lanes stay alike.
set column_x [[[$block findInst u_channel_0] getBBox] xMin]
set west_cells {}
set west_nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [port_side $bterm] ne "west"} {
    continue
  }
  if {[string match tsv_rx_strb* [$bterm getName]]} {
    lappend west_nets [$net getName]
    continue
  }
  set cells [expr {[$bterm getIoType] eq "OUTPUT" ? [list [driver $net]] : [readers $net]}]
  if {[llength $cells] != 1 || ![is_buffer [lindex $cells 0]]} {
    error "west port [$bterm getName] meets [llength $cells] cells, not one buffer"
  }
  set buffer [lindex $cells 0]
  set inner [expr {[$bterm getIoType] eq "OUTPUT" ? [[$buffer findITerm A] getNet] : [[$buffer findITerm Y] getNet]}]
  if {[$buffer getPlacementStatus] ne "LOCKED" || [[$buffer getBBox] xMax] > $column_x} {
    error "west buffer [$buffer getName] is not placed in the column"
  }
  lappend west_cells [$buffer getName]
  lappend west_nets [$net getName] [$inner getName]
}
set_dont_touch [get_cells $west_cells]
set_dont_touch [get_nets $west_nets]
puts "west buffer column: [llength $west_cells] buffers"

write_db $build/4_edge.odb
write_def $build/4_edge.def
