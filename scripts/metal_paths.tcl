set run $::env(RUN)
set corner $::env(CORNER)
set out $::env(OUT)

# LIBRARIES AND LAYOUT
# The sign-off run's own netlist and parasitics of the corner, with the top's func constraints.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
set netlist $run/layout/final.v
set spef $run/parasitics/$corner.spef
foreach file [list $netlist $spef $::env(CHANGES)] {
  if {![file readable $file]} {
    error "$file is missing"
  }
}
read_verilog $netlist
link_design whirligig
read_spef $spef
set ::clock_tree_built 1
source constraints/whirligig_func.sdc
set_operating_conditions -analysis_type on_chip_variation

# SPARES USED
set changes [open $::env(CHANGES)]
set spares {}
foreach line [lrange [split [string trim [read $changes]] "\n"] 1 end] {
  lassign [split $line \t] unit cluster name pin from to
  if {[string match spare_* $name] && $from eq "-"} {
    lappend spares [list $unit $name $pin $to]
  }
}
close $changes
if {![llength $spares]} {
  error "no spare output in $::env(CHANGES)"
}

# PATHS
# The worst path through each used spare's output, setup at SS or hold at FF, in ps as the
# kit's Liberty gives time.
set delay [expr {$corner eq "SS" ? "max" : "min"}]
set table [open $out w]
puts $table "unit\tspare\tnet\tslack_ps\tstart\tend"
foreach spare $spares {
  lassign $spare unit name pin net
  set paths [find_timing_paths -through [get_pins $name/$pin] -path_delay $delay -group_path_count 1]
  if {![llength $paths]} {
    error "no timed path through $name/$pin"
  }
  set path [lindex $paths 0]
  set slack [format %.1f [get_property $path slack]]
  puts $table "$unit\t$name\t$net\t$slack\t[get_full_name [get_property $path startpoint]]\t[get_full_name [get_property $path endpoint]]"
}
close $table
