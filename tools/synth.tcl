set top $::env(TOP)
set out $::env(OUT)
file mkdir $out

set_thread_count $::env(THREADS)

# LIBRARIES
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# Scan replaces DFFHQNx1 by SDFHx1 after the floorplan, so every other flop,
# latch and scan cell is barred here.
set_dont_use $::env(DONT_USE)

# RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
foreach box $::env(BLACKBOXES) {
  read_rtl -blackbox $box
}
read_rtl -top $top {*}$::env(RTL_FILES)

# CONSTRAINTS
read_sdc -read_dir $::env(SDC_HELPERS) $::env(SDC)

# BUILD
synthesize -effort high -stages $out/stages

# RESULTS
write_netlist $out/synth.v
write_register_record $out/registers.tsv
report_results > $out/synth_results.rpt
report_cell_usage > $out/synth_cells.rpt
report_checks -path_count 20 > $out/synth_paths.rpt
