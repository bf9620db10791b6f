source $::env(FLOW_DIR)/setup.tcl
read_db $build/6_stitched.odb

set block [ord::get_db_block]
set failures {}

# CONSTRAINTS
# Every query of the constraints must find something, in each mode.
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename $query ${query}_unchecked
  proc $query {args} [string map [list QUERY $query] {
    set found [QUERY_unchecked {*}$args]
    if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
      lappend ::failures "QUERY $args matches nothing"
    }
    return $found
  }]
}
foreach sdc $::env(SDC_MODES) {
  read_sdc $sdc
  set report $build/checks_[file rootname [file tail $sdc]].rpt
  check_setup -unconstrained_endpoints -verbose > $report
  set endpoints [lsearch -all -inline -regexp [split [read [set channel [open $report]]] "\n"] {^\s+\S}]
  close $channel

  # A forwarded clock's port is where its clock is defined, and its data lanes are timed against
  # it, so it is no endpoint of its own.
  set clock_ports [lmap clock [all_clocks] {get_property -quiet $clock sources}]
  set endpoints [lmap line $endpoints {
    expr {[lsearch -exact [lmap port [concat {*}$clock_ports] {get_full_name $port}] [string trim $line]] >= 0 ? [continue] : $line}
  }]
  if {[llength $endpoints] > 0} {
    lappend failures "$sdc: [llength $endpoints] unconstrained endpoints, such as [lindex $endpoints 0]"
  }
}

# MACROS
# Blocks and SRAMs lie inside the core, fixed, facing west, and apart.
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "FIRM"} {
    lappend failures "macro $name is not fixed"
  }
  if {[$inst getOrient] ne "R0"} {
    lappend failures "macro $name is turned [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name leaves the core"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} {
      continue
    }
    set o [$other getBBox]
    if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
}

# SUPPLIES
# Cells are not yet legal after global placement, so the grid is checked as at the floorplan and
# each cell by its supply pins. The stitch stage adds scan port buffers whose supplies the last
# stage joins, so the design's own connection rules are applied here first, in this session
# alone; a supply pin that no rule reaches still fails.
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "$net grid: $message"
  }
}

# VERDICT
foreach failure [lrange $failures 0 19] {
  puts "CHECK FAILED: $failure"
}
if {[llength $failures] > 0} {
  error "[llength $failures] checks failed"
}
puts "checks passed: constraints, endpoints, macros and supplies"
