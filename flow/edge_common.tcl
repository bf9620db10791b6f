set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc readers {net} {
  set cells {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend cells [$iterm getInst]
    }
  }
  return $cells
}

proc is_flop {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc port_net {port} {
  global block
  return [[$block findBTerm $port] getNet]
}

proc pin_y {port} {
  global block
  set box [[$block findBTerm $port] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ROW OCCUPANCY
# Each row height keeps the next free x from its westmost and its eastmost row segment, which
# differ where macros cut the rows. Endcaps and taps at a segment's end are stepped over.
set core [$block getCoreArea]
set row_box [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_box yMax] - [$row_box yMin]}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set west_x {}
set east_x {}
set row_orient {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  dict set row_orient $y [$row getOrient]
  if {![dict exists $west_x $y] || [$box xMin] < [dict get $west_x $y]} {
    dict set west_x $y [$box xMin]
  }
  if {![dict exists $east_x $y] || [$box xMax] > [dict get $east_x $y]} {
    dict set east_x $y [$box xMax]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} {
    continue
  }
  set box [$inst getBBox]
  set y [$box yMin]
  if {[$box xMin] - [dict get $west_x $y] < 10 * $dbu} {
    dict set west_x $y [expr {max([dict get $west_x $y], [$box xMax])}]
  }
  if {[dict get $east_x $y] - [$box xMax] < 10 * $dbu} {
    dict set east_x $y [expr {min([dict get $east_x $y], [$box xMin])}]
  }
}
set row_ys [lsort -integer [dict keys $row_orient]]

proc row_at {y} {
  global row_ys row_height
  set index [expr {int(round(double($y - [lindex $row_ys 0]) / $row_height - 0.5))}]
  return [lindex $row_ys [expr {max(0, min([llength $row_ys] - 1, $index))}]]
}

# Puts a cell in the first free place of the row beside y, counted from the given core edge.
proc place_at_edge {inst y side} {
  global west_x east_x site_width row_orient
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    return 0
  }
  set row_y [row_at $y]
  set width [[$inst getMaster] getWidth]
  if {$side eq "west"} {
    set x [expr {int(ceil(double([dict get $west_x $row_y]) / $site_width)) * $site_width}]
    dict set west_x $row_y [expr {$x + $width}]
  } else {
    set x [expr {int(floor(double([dict get $east_x $row_y] - $width) / $site_width)) * $site_width}]
    dict set east_x $row_y $x
  }
  $inst setOrient [dict get $row_orient $row_y]
  $inst setLocation $x $row_y
  $inst setPlacementStatus LOCKED
  return 1
}

# The die edge that a pin lies on.
proc port_side {bterm} {
  global block
  set die [$block getDieArea]
  set box [$bterm getBBox]
  set distances [list \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  return [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
}

# Sets every buffer or inverter that meets a port in the row beside its pin, at the core edge.
proc place_port_cells {} {
  global block
  set placed 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set side [port_side $bterm]
    if {$side ni {west east}} {
      continue
    }
    set y [pin_y [$bterm getName]]
    set cells [expr {[$bterm getIoType] eq "OUTPUT" ? [driver $net] : [readers $net]}]
    foreach cell $cells {
      if {$cell ne "" && [is_buffer $cell]} {
        incr placed [place_at_edge $cell $y $side]
      }
    }
  }
  puts "port cells: $placed placed at their pins"
}
