source $::env(FLOW_DIR)/setup.tcl
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# HOLD SLACK OF EACH DELAY CELL
# Taking a cell out moves every path through it earlier by its delay, counted at the larger of its
# rise and fall delays, against the worst hold slack through its output.
set table [open $::env(OUT) w]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![string match hold* $name]} {
    continue
  }
  set input [get_pins $name/A]
  set output [get_pins $name/Y]
  set delay 0.0
  foreach edge {rise fall} {
    set in [get_property $input arrival_min_$edge]
    set out [get_property $output arrival_min_$edge]
    if {$in eq "" || $out eq ""} {
      error "$name: no $edge arrival"
    }
    set delay [expr {max($delay, $out - $in)}]
  }
  set slack [get_property $output slack_min]
  if {$slack eq "" || $slack > 1e6} {
    set slack unconstrained
  } else {
    set slack [format %.1f $slack]
  }
  puts $table [join [list $name [[$inst getMaster] getName] $slack [format %.1f $delay]] \t]
  incr cells
}
close $table
puts "hold slack: $cells delay cells in $::env(MODE) at $::env(CORNER_NAME)"
