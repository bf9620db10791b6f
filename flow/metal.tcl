source $::env(FLOW_DIR)/eco_setup.tcl
set block [ord::get_db_block]

# CHANGE LIST
# Each line moves one pin to a net, new or existing, and names the net that it must be on now, so a
# list written for another database stops here. No cell is added, removed, moved or resized.
set list_file [open $::env(CHANGES)]
set lines [lrange [split [string trim [read $list_file]] "\n"] 1 end]
close $list_file
global_route -start_incremental
set changed {}
set used {}
foreach line $lines {
  lassign [split $line \t] unit cluster name pin from to
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "change list: no instance $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "change list: no pin $name/$pin"
  }
  set net [$iterm getNet]
  set current [expr {$net eq "NULL" ? "-" : [$net getName]}]
  if {$current ne $from} {
    error "change list: $name/$pin is on $current, not $from"
  }
  set target [$block findNet $to]
  if {$target eq "NULL"} {
    set target [odb::dbNet_create $block $to]
  }

  # Spares and their tie nets are kept from repair, which also bars a change of connection.
  set inst_kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$net ne "NULL"} {
    set net_kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch $net_kept
    lappend changed $net
  }
  $iterm connect $target
  $inst setDoNotTouch $inst_kept
  lappend changed $target
  if {[string match spare_* $name]} {
    lappend used $name
  }
}
set changed [lsort -unique $changed]
puts "metal ECO: [llength $lines] pin changes, [llength [lsort -unique $used]] spares used, [llength $changed] nets to route"

# ROUTING
# Only the changed nets lose their wires. A net that kept some pins is routed again whole. After
# the route the router starts a second pass of its own, which finds M1 spacing markers all over
# the top and mends them with patches on some 1,500 nets that the change does not touch, so the
# routed design goes out as DEF and those nets get their wiring back from the start.
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $build/metal_drc.rpt -bottom_routing_layer M1 \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
set routed_file [open $build/metal_nets.txt w]
puts $routed_file [join [lmap net $changed {$net getName}] "\n"]
close $routed_file
write_def $build/routed.def
