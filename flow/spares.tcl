source $::env(FLOW_DIR)/eco_setup.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# CLUSTER
# Regular-VT cells at the smallest drive the flow allows. The channel's datapath stages have
# little slack, so its clusters also hold SLVT cells for a fix there.
set cluster_cells {
  inv_0 INVx1_ASAP7_75t_R
  inv_1 INVx1_ASAP7_75t_R
  buf_0 BUFx2_ASAP7_75t_R
  nand2_0 NAND2x1_ASAP7_75t_R
  nand2_1 NAND2x1_ASAP7_75t_R
  nor2_0 NOR2x1_ASAP7_75t_R
  nor2_1 NOR2x1_ASAP7_75t_R
  and2_0 AND2x2_ASAP7_75t_R
  or2_0 OR2x2_ASAP7_75t_R
  aoi22_0 AOI22x1_ASAP7_75t_R
  oai22_0 OAI22x1_ASAP7_75t_R
  xor2_0 XOR2x1_ASAP7_75t_R
  flop_0 SDFHx1_ASAP7_75t_R
  flop_1 SDFHx1_ASAP7_75t_R
}
if {$::env(LEVEL) eq "channel"} {
  lappend cluster_cells xor2_slvt_0 XOR2x1_ASAP7_75t_SL xor2_slvt_1 XOR2x1_ASAP7_75t_SL nand2_slvt_0 NAND2x1_ASAP7_75t_SL
}

# FILL
# Runs of touching fill cells per row, near the site. At the top the port-buffer column west of
# the channels takes no spare.
set west_limit [[$block getCoreArea] xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "channel"} {
    set west_limit [expr {max($west_limit, [[$inst getBBox] xMax])}]
  }
}
set rows {}
foreach row [$block getRows] {
  dict set rows [[$row getBBox] yMin] [$row getOrient]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc fill_runs {block x y reach_x reach_y west_limit} {
  set fillers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] >= $west_limit && abs([$box xMin] - $x) < $reach_x && abs([$box yMin] - $y) < $reach_y} {
      dict lappend fillers [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
  }
  set runs {}
  dict for {row_y row_fillers} $fillers {
    set run {}
    foreach filler [lsort -integer -index 0 $row_fillers] {
      if {[llength $run] && [lindex $run 1] != [lindex $filler 0]} {
        lappend runs $run
        set run {}
      }
      if {[llength $run]} {
        lset run 1 [lindex $filler 1]
        lset run 3 [concat [lindex $run 3] [list [lindex $filler 2]]]
      } else {
        set run [list [lindex $filler 0] [lindex $filler 1] $row_y [list [lindex $filler 2]]]
      }
    }
    if {[llength $run]} {
      lappend runs $run
    }
  }
  return $runs
}

# PLACES
# Each cell, widest first, takes the free spot of fill nearest to the site. The fill under it goes,
# and the gaps left beside it are filled again at the end.
set dbu [$block getDbUnitsPerMicron]
set sites_file [open $::env(SITES)]
set sites [split [string trim [read $sites_file]] "\n"]
close $sites_file
global_route -start_incremental
set statuses [lmap inst [$block getInsts] {list [$inst getName] [$inst getPlacementStatus]}]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
foreach site $sites {
  lassign [split $site \t] cluster x_um y_um note
  set x [expr {round($x_um * $dbu)}]
  set y [expr {round($y_um * $dbu)}]
  set runs [fill_runs $block $x $y [expr {15 * $dbu}] [expr {4 * $dbu}] $west_limit]
  set free [lmap run $runs {lrange $run 0 2}]
  set taken {}

  # The tie cell goes nearest the site, the others around it, widest first.
  set order [list [list tielo TIELOx1_ASAP7_75t_R [$tie_master getWidth]]]
  lappend order {*}[lsort -integer -decreasing -index 2 [lmap {name master} $cluster_cells {
    list $name $master [[$db findMaster $master] getWidth]
  }]]
  foreach entry $order {
    lassign $entry name master width
    set best ""
    foreach span $free {
      lassign $span left right row_y
      if {$right - $left < $width} {
        continue
      }
      set spot [expr {min(max($x - $width / 2, $left), $right - $width)}]
      set spot [expr {$left + (($spot - $left) / $site_width) * $site_width}]
      set cost [expr {abs($spot + $width / 2 - $x) + abs($row_y - $y)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $spot $row_y $span]
      }
    }
    if {$best eq ""} {
      error "no fill for $master of cluster $cluster near $x_um $y_um"
    }
    lassign $best cost spot row_y span
    set index [lsearch -exact $free $span]
    set pieces {}
    if {$spot > [lindex $span 0]} {
      lappend pieces [list [lindex $span 0] $spot $row_y]
    }
    if {$spot + $width < [lindex $span 1]} {
      lappend pieces [list [expr {$spot + $width}] [lindex $span 1] $row_y]
    }
    set free [lreplace $free $index $index {*}$pieces]
    lappend taken [list $name $master $spot $row_y $width]
  }

  # Fill under the new cells goes.
  foreach run $runs {
    foreach filler [lindex $run 3] {
      set box [$filler getBBox]
      foreach cell $taken {
        lassign $cell name master spot row_y width
        if {[$box yMin] == $row_y && [$box xMin] < $spot + $width && [$box xMax] > $spot} {
          odb::dbInst_destroy $filler
          break
        }
      }
    }
  }

  # A later repair must neither remove nor resize them.
  set tie_net [odb::dbNet_create $block spare_${cluster}_low]
  foreach cell $taken {
    lassign $cell name master spot row_y width
    set inst [odb::dbInst_create $block [$db findMaster $master] spare_${cluster}_$name]
    $inst setOrient [dict get $rows $row_y]
    $inst setLocation $spot $row_y
    $inst setPlacementStatus PLACED
    foreach mterm [[$db findMaster $master] getMTerms] {
      set type [$mterm getSigType]
      if {$type ne "POWER" && $type ne "GROUND" && [$mterm getIoType] eq "INPUT"} {
        [$inst findITerm [$mterm getName]] connect $tie_net
      }
    }
    if {$name eq "tielo"} {
      [$inst findITerm L] connect $tie_net
    }
    $inst setDoNotTouch 1
  }
  $tie_net setDoNotTouch 1
  puts [format "spare cluster %s (%s): %d cells near %.1f %.1f" $cluster $note [llength $taken] $x_um $y_um]
}
global_connect

# LEGALIZATION
# Cells that stood before are locked, so only the spares may move, and none should. The fill that
# the spares replaced is gone.
set statuses [lmap entry $statuses {
  lassign $entry name status
  set inst [$block findInst $name]
  expr {$inst eq "NULL" ? [continue] : [list $inst $status]}
}]
foreach entry $statuses {
  lassign $entry inst status
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set before [lmap inst [$block getInsts] {
  expr {[string match spare_* [$inst getName]] ? [list $inst [$inst getLocation]] : [continue]}
}]
detailed_placement
foreach entry $before {
  lassign $entry inst location
  if {[$inst getLocation] ne $location} {
    puts "spare [$inst getName] moved by legalization: $location to [$inst getLocation]"
  }
}
foreach entry $statuses {
  lassign $entry inst status
  $inst setPlacementStatus $status
}
check_placement

# ROUTING
# Only the tie nets are new.
global_route -end_incremental
detailed_route -output_drc $build/spare_drc.rpt -bottom_routing_layer M1 \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1

source $::env(FLOW_DIR)/eco_finish.tcl
