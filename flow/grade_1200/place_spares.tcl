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

# REGISTER REACH
# A metal fix takes its cells from the nearest cluster, so every register must lie within 25 um of
# a cluster's centre, counted as the spare map counts it: Manhattan, from the register's centre to
# the centre of the cluster's bounding box. A register placed more than spare_reach_place from every
# cluster centre moves straight toward its nearest one, to that distance. The 2 um left to the limit
# cover the legalizer and the later stages' moves.
set spare_reach_place 23.0
set dbu [$block getDbUnitsPerMicron]
set centres {}
foreach inst $created {
  regexp {^spare_(\d+)_} [$inst getName] -> cluster
  set box [$inst getBBox]
  if {[dict exists $centres $cluster]} {
    lassign [dict get $centres $cluster] x0 y0 x1 y1
    dict set centres $cluster [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  } else {
    dict set centres $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
dict for {cluster box} $centres {
  lassign $box x0 y0 x1 y1
  dict set centres $cluster [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}

proc is_register {master} {
  if {![string match CORE* [$master getType]]} {
    return 0
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK" && [$mterm getIoType] eq "INPUT"} {
      return 1
    }
  }
  return 0
}

proc nearest_cluster {inst centres} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set best ""
  dict for {cluster centre} $centres {
    lassign $centre cx cy
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $cluster $distance $x $y $cx $cy]
    }
  }
  return $best
}

set limit [expr {$spare_reach_place * $dbu}]
set spare_set {}
foreach inst $created {
  dict set spare_set $inst 1
}
set moved 0
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $spare_set $inst] || ![is_register [$inst getMaster]] || [$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  lassign [nearest_cluster $inst $centres] cluster distance x y cx cy
  if {$distance <= $limit} {
    continue
  }
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    lappend held [$inst getName]
    continue
  }
  set scale [expr {$limit / $distance}]
  set box [$inst getBBox]
  set nx [expr {round($cx + ($x - $cx) * $scale - [$box getDX] / 2.0)}]
  set ny [expr {round($cy + ($y - $cy) * $scale - [$box getDY] / 2.0)}]
  $inst setLocation $nx $ny
  puts [format "register %s: %.2f um from spare_%s, moved toward it" [$inst getName] [expr {$distance / $dbu}] $cluster]
  incr moved
}
foreach name $held {
  puts "register $name: fixed in place beyond $spare_reach_place um of every cluster, not moved"
}
puts "registers moved toward their nearest cluster: $moved"

# LEGALIZATION
# The spares keep their sites and the grade's cells make room around them.
detailed_placement
check_placement
set farthest {"" 0}
foreach inst [$block getInsts] {
  if {![dict exists $spare_set $inst] && [is_register [$inst getMaster]]} {
    lassign [nearest_cluster $inst $centres] cluster distance
    if {$distance > [lindex $farthest 1]} {
      set farthest [list "[$inst getName] from spare_$cluster" $distance]
    }
  }
}
puts [format "farthest register from its nearest cluster centre after legalization: %s, %.2f um" \
  [lindex $farthest 0] [expr {[lindex $farthest 1] / $dbu}]]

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
