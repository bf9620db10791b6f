source $::env(FLOW_DIR)/setup.tcl
read_db $::env(START)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef [file dirname $::env(START)]/final_extracted.spef
source $::env(FLOW_DIR)/padding.tcl

# HOLD SLACK OF EACH CHAIN
# Taking a chain out moves its paths' arrival earlier by the chain's delay. Each rise and fall
# delay counts at its larger value, and the slack at its worst cell.
set padding [shift_padding]
set chains [padding_chains $padding]
set table [open $build/padding_$::env(MODE)_$::env(CORNER_NAME).tsv w]
foreach chain $chains {
  set delay 0.0
  set slack 1e9
  foreach inst $chain {
    set input [get_pins [$inst getName]/A]
    set output [get_pins [$inst getName]/Y]
    set rise [expr {[get_property $output arrival_min_rise] - [get_property $input arrival_min_rise]}]
    set fall [expr {[get_property $output arrival_min_fall] - [get_property $input arrival_min_fall]}]
    set delay [expr {$delay + max($rise, $fall)}]
    set slack [expr {min($slack, [get_property $output slack_min])}]
  }
  puts $table [join [list [join [lmap inst $chain {$inst getName}] ,] [format %.1f $slack] [format %.1f $delay]] \t]
}
close $table
puts "shift padding: [llength $padding] cells in [llength $chains] chains"
