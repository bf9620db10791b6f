source $::env(FLOW_DIR)/setup.tcl
read_db $build/7_placed.odb

set db [ord::get_db]
set block [ord::get_db_block]

# RELEASE 1.3'S CLUSTERS
# Each spare takes its master, name, place and orientation from the table of release 1.3's clusters.
set spares {}
set table [open $::env(SPARES)]
while {[gets $table line] >= 0} {
  if {[string match #* $line] || $line eq ""} {
    continue
  }
  lassign [split $line \t] name master x y orient
  if {![regexp {^spare_(\d+)_} $name -> cluster]} {
    error "$::env(SPARES): not a spare cell: $line"
  }
  lappend spares [list $name $cluster $master $x $y $orient]
}
close $table
if {[llength $spares] == 0} {
  error "no spare cells in $::env(SPARES)"
}

# Inputs, flop clocks included, go on the cluster's tie net, and outputs stay open.
set created {}
foreach spare $spares {
  lassign $spare name cluster master_name x y orient
  set master [$db findMaster $master_name]
  set tie_net [$block findNet spare_${cluster}_low]
  if {$tie_net eq "NULL"} {
    set tie_net [odb::dbNet_create $block spare_${cluster}_low]
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient [dict get {N R0 S R180 W R90 E R270 FN MY FS MX FW MYR90 FE MXR90} $orient]
  $inst setLocation $x $y
  $inst setPlacementStatus LOCKED
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT" || [string match TIELO* $master_name]} {
      [$inst findITerm [$mterm getName]] connect $tie_net
    }
  }
  lappend created $inst
}
global_connect

# LEGALIZATION
# The spares keep their sites and the grade's cells make room around them.
detailed_placement
check_placement

# Repair must neither remove nor resize the gates. Flops stay free, because the tree builder
# stops on a flop marked so.
foreach inst $created {
  $inst setPlacementStatus PLACED
  if {![string match SDF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_low [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts "spare cells: [llength $created] in [llength [lsort -unique [lmap spare $spares {lindex $spare 1}]]] clusters"

write_db $build/7_placed.odb
write_def $build/7_placed.def
