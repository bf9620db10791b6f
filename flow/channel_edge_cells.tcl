source $::env(FLOW_DIR)/setup.tcl
read_db $build/3_scan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ROW OCCUPANCY
# Each row keeps the x at which its next edge cell may start. Endcaps and taps near the west edge are stepped over.
set core [$block getCoreArea]
set core_x0 [$core xMin]
set rows [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [$block getRows]]
set row_height [[lindex $rows 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
set site_width [[[lindex $rows 0] getSite] getWidth]
set next_x {}
foreach row $rows {
  dict set next_x [[$row getBBox] yMin] $core_x0
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$inst getBBox]
    if {[$box xMin] - $core_x0 < 10 * $dbu} {
      set y [$box yMin]
      dict set next_x $y [expr {max([dict get $next_x $y], [$box xMax])}]
    }
  }
}

proc row_of {y} {
  global rows row_height
  set first [[[lindex $rows 0] getBBox] yMin]
  set index [expr {int(round(double($y - $first) / $row_height - 0.5))}]
  set index [expr {max(0, min([llength $rows] - 1, $index))}]
  return [lindex $rows $index]
}

# Puts a cell in the first free place of the row beside y, counted from the west core edge.
proc place_behind {inst y} {
  global next_x site_width
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    return
  }
  set row [row_of $y]
  set row_y [[$row getBBox] yMin]
  set x [dict get $next_x $row_y]
  set x [expr {int(ceil(double($x) / $site_width)) * $site_width}]
  $inst setOrient [$row getOrient]
  $inst setLocation $x $row_y
  $inst setPlacementStatus LOCKED
  dict set next_x $row_y [expr {$x + [[$inst getMaster] getWidth]}]
}

proc pin_y {port} {
  global block
  set box [[$block findBTerm $port] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_net {port} {
  global block
  return [[$block findBTerm $port] getNet]
}

proc is_flop {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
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

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc driver_of_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [driver [$iterm getNet]]
    }
  }
  return ""
}

# LANE GROUPS
set db [ord::get_db]
set fastest {SDFH SDFHx4_ASAP7_75t_SL INV INVx3_ASAP7_75t_SL}
set placed 0
for {set g 0} {$g < 2} {incr g} {

  # forwarding cell
  set y [pin_y "tsv_tx_fclk\[$g\]"]
  set cell [driver [port_net "tsv_tx_fclk\[$g\]"]]
  if {$cell ne ""} {
    place_behind $cell $y
    incr placed
  }

  # transmit flops
  # The lanes leave within 45 ps of the forwarded clock, so flop and output inverter start at their
  # fastest sizes in SLVT. An inverter after a flop's QN is followed back to the flop.
  for {set i 0} {$i < 74} {incr i} {
    set port "tsv_tx_data\[[expr {74 * $g + $i}]\]"
    set cell [driver [port_net $port]]
    for {set depth 0} {$cell ne "" && $depth < 3} {incr depth} {
      if {[regexp {^(SDFH|INV)x} [[$cell getMaster] getName] -> kind]} {
        $cell swapMaster [$db findMaster [dict get $fastest $kind]]
      }
      place_behind $cell [pin_y $port]
      incr placed
      if {[is_flop $cell]} {
        break
      }
      set cell [driver_of_input $cell]
    }
  }

  # strobe buffers and capture flops
  set port "tsv_rx_strb\[$g\]"
  foreach cell [readers [port_net $port]] {
    if {![is_flop $cell]} {
      place_behind $cell [pin_y $port]
      incr placed
    }
  }
  for {set i 0} {$i < 74} {incr i} {
    set port "tsv_rx_data\[[expr {74 * $g + $i}]\]"
    foreach cell [readers [port_net $port]] {
      place_behind $cell [pin_y $port]
      incr placed
    }
  }
}
puts "edge cells: $placed placed behind their pins"

write_db $build/4_edge.odb
write_def $build/4_edge.def
