source $::env(FLOW_DIR)/setup.tcl
read_db $build/$::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CELL AREA BY KIND
# Kinds go by the names that each step gives its cells, threshold voltage by the master's suffix.
proc kind_of {name master} {
  switch -regexp -- $name {
    {^spare_} { return spares }
    {^hold} { return "hold buffers" }
    {^(clkbuf|clkload|transmit_clock)} { return "clock tree" }
    {^(input|output)[0-9]} { return "port buffers" }
    {^remap} { return "restructured logic" }
    {^(rebuffer|split|load_slew|max_length|max_cap|wire|fanout)} { return "repair buffers" }
  }
  if {[string match TAPCELL* $master]} {
    return taps
  }
  if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $master]} {
    return "flops and clock gates"
  }
  return logic
}

set kinds {}
set vt_counts {R 0 L 0 SL 0}
set cell_area 0.0
set block_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set block_area [expr {$block_area + $area}]
    continue
  }
  set kind [kind_of [$inst getName] [$master getName]]
  if {![dict exists $kinds $kind]} {
    dict set kinds $kind {0 0.0}
  }
  lassign [dict get $kinds $kind] count sum
  dict set kinds $kind [list [incr count] [expr {$sum + $area}]]
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {$kind ne "taps" && [regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    dict incr vt_counts $vt
  }
}

# UTILIZATION
# Cells over the core less the macros, the channels at the top and its SRAMs counted as cells,
# as the placement step reports it.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set rams 0.0
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set master [$inst getMaster]
    set rams [expr {$rams + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set own_area [expr {$core_area - $block_area + $rams}]
set logic_cells [tcl::mathop::+ {*}[dict values $vt_counts]]

set out [open $::env(OUT) w]
puts $out "figure\tvalue"
puts $out "cells\t$cells"
puts $out [format "cell area um2\t%.1f" $cell_area]
puts $out [format "utilization %%\t%.2f" [expr {100.0 * ($cell_area + $rams) / $own_area}]]
dict for {vt count} $vt_counts {
  puts $out [format "%s cells %%\t%.1f" [dict get {R RVT L LVT SL SLVT} $vt] [expr {100.0 * $count / $logic_cells}]]
}
foreach kind [lsort [dict keys $kinds]] {
  lassign [dict get $kinds $kind] count area
  puts $out [format "%s\t%d cells, %.1f um2" $kind $count $area]
}
close $out
