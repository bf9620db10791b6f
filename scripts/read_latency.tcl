source [file join [file dirname [info script]] flat_design.tcl]
set out $::env(OUT)
file mkdir $out

set latency_limit 7.0
set rtl_latency $::env(READ_LATENCY_RTL)

proc pin_of {cell name} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq $name} {
      return $pin
    }
  }
  error "[get_full_name $cell] has no pin $name"
}

proc latest {object} {
  expr {max([get_property $object arrival_max_rise], [get_property $object arrival_max_fall])}
}

# Arrivals are read only after a full timing update.
sta::worst_slack_cmd max
set corner $::env(CORNER)
set period [get_property [get_clocks core_clk] period]

# HOST REFERENCE
# The host's clock is balanced to the mean core_clk arrival at the registers, from which the host
# budgets count, so the host sees each core_clk edge at that time.
set host [mean_clock_arrival core_clk]
if {$host <= 0.0} {
  error "core_clk has no mean arrival: the clocks are not propagated"
}

# The bench counts on RTL, with ideal clocks, from the strobe edge that captures a beat to the
# core_clk edge that launches it on host_rd_data. The layout adds, for the synchronizer's first
# flop of each pointer bit, the time from the strobe edge at the pins until the pointer meets that
# flop's setup (strobe insertion, clock-to-Q, wire and setup, late), less the flop's own core_clk
# arrival (early), plus the host's reference. The latest bit of a group counts.
set registers {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set registers [get_full_name $pin] $pin
}

set rows {}
set failed 0
for {set group 0} {$group < 8} {incr group} {
  set channel [expr {$group / 2}]
  set local [expr {$group % 2}]
  set prefix "u_channel_$channel/g_receive\\\[$local\\\]"

  # POINTER FLOPS
  set insertion 0.0
  foreach name [dict keys $registers "$prefix.u_receive_fifo.write_gray\\\[*"] {
    set insertion [expr {max($insertion, [get_property [dict get $registers $name] arrival_max_rise])}]
  }

  # SYNCHRONIZER FIRST STAGE
  set bits 0
  set worst -1e30
  foreach name [dict keys $registers "$prefix.u_receive_reader.u_pointer_sync.first_stage\\\[*"] {
    set clock_pin [dict get $registers $name]
    set cell [get_cells -of_objects $clock_pin]
    set data_pin [pin_of $cell D]
    set ends [find_timing_paths -to $data_pin -path_delay max]
    if {[llength $ends] == 0} {
      error "[get_full_name $data_pin] ends no timed path"
    }
    set setup [sta::time_sta_ui [[lindex $ends 0] margin]]
    set arrival [latest $data_pin]
    set clock [get_property $clock_pin arrival_min_rise]
    set added [expr {$arrival + $setup - $clock + $host}]
    if {$added > $worst} {
      set worst $added
      set worst_bit [list $arrival $setup $clock]
    }
    incr bits
  }
  if {$bits != 4} {
    lappend rows [list $corner $group $bits - - - - - - - - FAIL]
    set failed 1
    continue
  }

  lassign $worst_bit arrival setup clock
  set cycles [expr {$worst / $period}]
  set latency [expr {$rtl_latency + $cycles}]
  set verdict [expr {$latency <= $latency_limit ? "pass" : "FAIL"}]
  if {$verdict ne "pass"} {
    set failed 1
  }
  lappend rows [list $corner $group $bits [format %.1f $insertion] [format %.1f $arrival] [format %.1f $setup] \
    [format %.1f $clock] [format %.1f $host] [format %.1f $worst] [format %.3f $cycles] \
    [format %.2f $latency] $verdict]
}

puts "RTL read latency $rtl_latency cycles"
set table [open $out/read_latency_$corner.tsv w]
foreach row $rows {
  puts $table [join $row "\t"]
}
close $table
exit $failed
