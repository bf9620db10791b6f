source $::env(FLOW_DIR)/setup.tcl

read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
read_sdc $::env(SDC)

# OUTLINE, ROWS, PINS AND MACROS
# The grade drops into release 1.4's place on the base die, so its outline, rows, tracks, pins and
# macro places are read from release 1.1's floorplan, which every later release kept. Taps and
# endcaps are set again below.
read_def -floorplan_initialize $::env(FLOORPLAN_DEF)

set block [ord::get_db_block]
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    incr unplaced
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  error "$unplaced pins or macros have no place in $::env(FLOORPLAN_DEF)"
}
puts [format "outline: die %.3f x %.3f um, %d rows, %d pins" \
  [expr {[[$block getDieArea] dx] / 1000.0}] [expr {[[$block getDieArea] dy] / 1000.0}] \
  [llength [$block getRows]] [llength [$block getBTerms]]]

# TAPS
# At the top the rows are already cut 2 um around the channels and SRAMs.
set halo {}
if {$::env(LEVEL) eq "whirligig"} {
  set halo {-halo_width_x 2 -halo_width_y 2}
}
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R {*}$halo

write_db $build/1_floorplan.odb
write_def $build/1_floorplan.def
