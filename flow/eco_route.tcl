# Takes a chain of buffers out: the first cell's input net takes every load of the last cell's
# output, and both cells and the nets between them go. Returns the net that remains.
proc remove_chain {chain} {
  set kept [[[lindex $chain 0] findITerm A] getNet]
  set output [[[lindex $chain end] findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $kept
    }
  }
  foreach inst $chain {
    set nets [lmap iterm [$inst getITerms] {$iterm getNet}]
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    foreach net $nets {
      if {$net ne "NULL" && $net ne $kept && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        $net setDoNotTouch 0
        odb::dbNet_destroy $net
      }
    }
  }
  return $kept
}

# Routes the given nets again, after the edits, from the incremental global route that must have
# been started before them. On the top's ECO the first detailed route gave up after three rounds
# with one marker left and then put M1 patches beside the rails (1,459 markers), and a second call
# cleared them, so it always runs twice.
proc route_again {nets output_drc} {
  global signal_layers
  foreach net [lsort -unique $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $output_drc -bottom_routing_layer M1 \
    -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
  detailed_route -output_drc [file rootname $output_drc]_second.rpt -bottom_routing_layer M1 \
    -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
}

# Chains that keep the hold margin without their delay, in every mode at SS and FF, from the
# tables of flow/padding_slack.tcl. A missing table stops the ECO.
proc removable_chains {padding_chains} {
  global build hold_margin
  set short {}
  foreach mode {func shift} {
    foreach corner {SS FF} {
      set file $build/padding_${mode}_$corner.tsv
      if {![file exists $file]} {
        error "no padding table $file"
      }
      set table [open $file]
      foreach line [split [string trim [read $table]] "\n"] {
        lassign [split $line \t] names slack delay
        if {$slack - $delay < $hold_margin} {
          dict set short $names "$mode $corner [format %.1f [expr {$slack - $delay}]]"
        }
      }
      close $table
    }
  }
  set removable {}
  foreach chain $padding_chains {
    set names [join [lmap inst $chain {$inst getName}] ,]
    if {[dict exists $short $names]} {
      puts "padding kept: $names ([dict get $short $names] ps without it)"
    } else {
      lappend removable $chain
    }
  }
  return $removable
}
