# West edge order, south to north, of one channel's stretch of the I/O column.
# With a channel index the names are the top's bus bits, without one the channel's own.
proc west_pin_order {{channel ""}} {
  if {$channel eq ""} {
    set c 0
    set handshake {host_wr_valid host_wr_ready host_rd_valid}
  } else {
    set c $channel
    set handshake [list "host_wr_valid\[$c\]" "host_wr_ready\[$c\]" "host_rd_valid\[$c\]"]
  }
  set order {}
  for {set g 0} {$g < 2} {incr g} {
    set group [expr {2 * $c + $g}]
    set lane0 [expr {74 * $group}]
    set word0 [expr {64 * $group}]
    for {set i 0} {$i < 74} {incr i} {
      if {$i == 37} { lappend order "tsv_tx_fclk\[$group\]" }
      lappend order "tsv_tx_data\[[expr {$lane0 + $i}]\]"
    }
    for {set i 0} {$i < 74} {incr i} {
      if {$i == 37} { lappend order "tsv_rx_strb\[$group\]" }
      lappend order "tsv_rx_data\[[expr {$lane0 + $i}]\]"
    }
    for {set i 0} {$i < 64} {incr i} {
      lappend order "host_wr_data\[[expr {$word0 + $i}]\]"
    }
    for {set i 0} {$i < 64} {incr i} {
      lappend order "host_rd_data\[[expr {$word0 + $i}]\]"
    }
    lappend order "host_rd_error\[$group\]"
  }
  return [concat $order $handshake]
}

# Pins step 0.08 um and alternate between M4 and M6, 12.5 pins per um.
set pin_pitch 0.08

proc place_west_pins {names x y_first} {
  global pin_pitch
  set i 0
  foreach name $names {
    set layer [expr {$i % 2 ? "M6" : "M4"}]
    set y [expr {$y_first + $i * $pin_pitch}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    incr i
  }
}

# Cell area without macros, with each DFFHQNx1 counted as the SDFHx1 that replaces it.
proc cell_area_at_scan_size {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  set flops 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[string match DFFHQNx1_* [$master getName]]} {
      set area [expr {$area + 0.3645}]
      incr flops
    } else {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  return [list $area $flops]
}

