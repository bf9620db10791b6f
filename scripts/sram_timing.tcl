source [file join [file dirname [info script]] flat_design.tcl]

# SRAM PATHS
# Worst read path from the SRAMs' clock pins, worst setup and hold at their 464 inputs, and worst
# setup and hold at the enables of the SRAMs' clock gates, where there are any.
set rams [get_cells -quiet *.u_macro]
if {[llength $rams] != 8} {
  error "expected 8 SRAMs, found [llength $rams]"
}
set inputs {}
foreach ram $rams {
  foreach pin [get_pins -of_objects $ram -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ne "clk"} {
      lappend inputs $pin
    }
  }
}
set gates [get_pins -quiet *.u_clock_gate.u_cell/ENA]

proc worst {delay args} {
  set ends [find_timing_paths {*}$args -path_delay $delay -sort_by_slack -group_path_count 1]
  if {[llength $ends] == 0} {
    return [list none -]
  }
  set path [lindex $ends 0]
  return [list [format %.1f [get_property $path slack]] \
    "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"]
}

set table [open $::env(OUT)/sram_$::env(CORNER).tsv w]
foreach {name delay options} [list \
    "read paths" max [list -from $rams] \
    "SRAM input setup" max [list -to $inputs] \
    "SRAM input hold" min [list -to $inputs] \
    "clock gate enable setup" max [list -to $gates] \
    "clock gate enable hold" min [list -to $gates]] {
  if {[llength [lindex $options 1]] == 0} {
    lassign [list none "no clock gate"] slack path
  } else {
    lassign [worst $delay {*}$options] slack path
  }
  puts $table [join [list $::env(CORNER) $name [llength [lindex $options 1]] $slack $path] \t]
}
close $table
puts "input pins: [llength $inputs], clock gates: [llength $gates]"
