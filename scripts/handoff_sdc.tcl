set step [expr {[info exists ::env(STEP)] ? $::env(STEP) : "write"}]
set out $::env(OUT)

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
read_spef $::env(SPEF)

proc figures {} {
  list [worst_slack -max] [worst_slack -min] [total_negative_slack -max] [total_negative_slack -min]
}

if {$step eq "write"} {
  # CONSTRAINTS
  # The mode's constraints as sign-off reads them on the routed layout, written out whole, so that
  # the hand-off needs none of the files that they source.
  set ::clock_tree_built 1
  source $::env(SDC)
  write_sdc -no_timestamp $out

  # The top keeps the global derate off each block's timing views with a cell derate of 1.0, which
  # write_sdc leaves out. Those lines are written again, by cell name, so that every corner's view
  # matches them.
  set file [open $out a]
  foreach block $::env(VIEW_BLOCKS) {
    if {[llength [get_lib_cells -quiet */$block]] == 0} {
      error "no timing view of $block is loaded"
    }
    puts $file "set_timing_derate -cell_delay -early 1.0 \[get_lib_cells */$block\]"
    puts $file "set_timing_derate -cell_delay -late 1.0 \[get_lib_cells */$block\]"
  }
  close $file

  # The written file must time the layout as the sources do, so it is read in a session of its own
  # and its figures compared.
  set ::env(STEP) check
  set ::env(FIGURES) [figures]
  exec [info nameofexecutable] -no_splash -threads 1 -exit [info script] >@ stdout 2>@ stderr
  exit
}

# CHECK
read_sdc $out
set names {"worst setup slack" "worst hold slack" "setup TNS" "hold TNS"}
set failed 0
foreach name $names source $::env(FIGURES) written [figures] {
  set verdict [expr {abs($written - $source) <= 0.01 ? "same" : "DIFFERENT"}]
  if {$verdict ne "same"} {
    set failed 1
  }
  puts [format "%-18s sources %10.2f ps, written %10.2f ps: %s" $name $source $written $verdict]
}
if {$failed} {
  error "$out does not time the layout as its sources do"
}
