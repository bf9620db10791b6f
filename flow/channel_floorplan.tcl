source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/floorplan_common.tcl

read_verilog $::env(NETLIST)
link_design channel
read_sdc $::env(SDC)

# OUTLINE
set block [ord::get_db_block]
lassign [cell_area_at_scan_size] cell_area flops

# The height is set by the 561 west pins at 12.5 pins per um, the width by the utilization.
set site_width 0.054
set row_height 0.27
set rows 166
set core_height [expr {$rows * $row_height}]
set sites [expr {int(ceil($cell_area * $cell_growth / $utilization / $core_height / $site_width))}]
set core_width [expr {$sites * $site_width}]
set margin_x [expr {10 * $site_width}]
set margin_y $row_height
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "outline: %d cells, %d flops, %.1f um2 at scan size, core %.2f x %.2f um, die %.2f x %.2f um" \
  [llength [$block getInsts]] $flops $cell_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# WEST PINS
set names [west_pin_order]
set y_first [expr {($die_height - ([llength $names] - 1) * $pin_pitch) / 2}]
place_west_pins $names 0 $y_first

# EAST PINS
# core_clk enters at the middle of the east edge, under the top's tree.
place_pin -pin_name core_clk -layer M6 -location [list $die_width [expr {$die_height / 2}]] -force_to_die_boundary
set east [get_ports {core_rst_n cfg_* event_* scan_*}]
set_io_pin_constraint -pin_names $east -region right:*
place_pins -hor_layers {M4 M6} -ver_layers {M5}

# TAPS
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R

write_db $build/1_floorplan.odb
write_def $build/1_floorplan.def
