source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/floorplan_common.tcl

read_verilog $::env(NETLIST)
link_design whirligig
read_sdc $::env(SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# OUTLINE
# The channels stand in a column behind the west port buffers and fix the height. Their origins step by
# a multiple of 0.192 um, so that their M4 and M6 pins stay on the top's tracks.
set channel_master [$db findMaster channel]
set channel_width [um [$channel_master getWidth]]
set channel_height [um [$channel_master getHeight]]
set channel_pitch [expr {ceil(($channel_height + 2.0) / 0.192) * 0.192}]
set column_height [expr {3 * $channel_pitch + $channel_height}]

set site_width 0.054
set row_height 0.27
set core_x0 0.864
set core_y0 1.08
set column_y0 1.152
set rows [expr {int(ceil(($column_y0 - $core_y0 + $column_height) / $row_height))}]
set core_height [expr {$rows * $row_height}]

# The strip east of the column holds the top's cells and SRAMs at the utilization.
lassign [cell_area_at_scan_size] cell_area flops
set ram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match fakeram* [$master getName]]} {
    set ram_area [expr {$ram_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set strip_width [expr {($cell_area * $cell_growth + $ram_area) / $utilization / $core_height}]
set sites [expr {int(ceil(($channel_width + $strip_width) / $site_width))}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2 * $core_x0}]
set die_height [expr {$core_height + 2 * $core_y0}]
puts [format "outline: %d flops, %.1f um2 of cells at scan size, %.1f um2 of SRAM, strip %.2f um, core %.2f x %.2f um, die %.2f x %.2f um" \
  $flops $cell_area $ram_area $strip_width $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 [expr {$core_x0 + $core_width}] [expr {$core_y0 + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]

# CHANNELS
set column_x0 [expr {$core_x0 + $port_buffer_column}]
for {set c 0} {$c < 4} {incr c} {
  place_inst -name u_channel_$c -location [list $column_x0 [expr {$column_y0 + $c * $channel_pitch}]] \
    -orientation R0 -status FIRM
}

# SRAMS
# Each channel's pair stands level with it, pins facing west, with the 256x32 on the east core edge
# and a 4 um channel between the two. The pairs of channels 0 and 1 go south and those of 2 and 3
# north, leaving the gap at mid-height for the AHB logic. Rows are on a 0.048 um step for the pins.
# The two pairs of each half stand 1 um apart, because wires at the notch where two SRAMs abut
# broke M4 spacing to their obstructions.
set ram_height 42.0
set ram_gap 1.0
set ram_y [list $core_y0 [expr {$core_y0 + $ram_height + $ram_gap}] \
  [expr {$core_y1 - 2 * $ram_height - $ram_gap}] [expr {$core_y1 - $ram_height}]]
for {set c 0} {$c < 4} {incr c} {
  set y [expr {ceil([lindex $ram_y $c] / 0.048) * 0.048}]
  if {$c >= 2} {
    set y [expr {floor([lindex $ram_y $c] / 0.048) * 0.048}]
  }
  set counter [$block findInst u_event_unit_$c.u_counter_ram.u_macro]
  set log [$block findInst u_event_unit_$c.u_log_ram.u_macro]
  set counter_x [expr {$core_x1 - [um [[$counter getMaster] getWidth]]}]
  set log_x [expr {$counter_x - 4.0 - [um [[$log getMaster] getWidth]]}]
  place_inst -name [$counter getName] -location [list $counter_x $y] -orientation R0 -status FIRM
  place_inst -name [$log getName] -location [list $log_x $y] -orientation R0 -status FIRM
}
set gap_y0 [expr {$core_y0 + 2 * $ram_height + $ram_gap}]
set gap_y1 [expr {$core_y1 - 2 * $ram_height - $ram_gap}]
puts [format "mid-height gap between the SRAM pairs: %.2f um" [expr {$gap_y1 - $gap_y0}]]

# WEST PINS
# Each top pin faces its channel pin on the same track.
for {set c 0} {$c < 4} {incr c} {
  set origin [expr {$column_y0 + $c * $channel_pitch}]
  foreach name [west_pin_order] top_name [west_pin_order $c] {
    set mterm [$channel_master findMTerm $name]
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set layer [[$box getTechLayer] getName]
    set y [expr {$origin + [um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
    place_pin -pin_name $top_name -layer $layer -location [list 0 $y] -force_to_die_boundary
  }
}

# EAST PINS
# AHB, interrupt, clocks and resets enter in the mid-height gap beside the AHB logic, core_clk at its middle.
place_pin -pin_name core_clk -layer M6 -location [list $die_width [expr {$die_height / 2}]] -force_to_die_boundary
set east [get_ports {ahb_* irq hclk core_rst_n ahb_hresetn}]
set_io_pin_constraint -pin_names $east -region right:[expr {$gap_y0 + 1}]-[expr {$gap_y1 - 1}]

# SCAN PINS
# The top's own chains come first, then six for each channel. The first half of the top's chains
# and those of channels 0 and 1 leave south, the others north.
set own_chains [expr {[llength [get_ports scan_in*]] - 24}]
set south [list scan_en]
set north {}
for {set chain 0} {$chain < $own_chains + 24} {incr chain} {
  if {$chain < $own_chains} {
    set side [expr {2 * $chain < $own_chains ? "south" : "north"}]
  } else {
    set side [expr {$chain - $own_chains < 12 ? "south" : "north"}]
  }
  lappend $side "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_io_pin_constraint -pin_names [get_ports $south] -region bottom:*
set_io_pin_constraint -pin_names [get_ports $north] -region top:*
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7}

# TAPS
# Rows are cut 2 um around the channels and SRAMs, which closes the gaps between them to cells.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 -halo_width_y 2

write_db $build/1_floorplan.odb
write_def $build/1_floorplan.def
