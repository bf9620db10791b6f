# Where each cell stands and what it is, so that a later call can tell what an ECO changed.
proc cell_states {} {
  return [lmap inst [[ord::get_db_block] getInsts] {list $inst [$inst getLocation] [[$inst getMaster] getName]}]
}

# Takes out the wires of every net that meets a new, resized or moved cell and routes them again.
# The incremental global route must have been started before the edits.
proc route_changed {states output_drc} {
  global signal_layers
  set known {}
  set changed {}
  set touched {}
  foreach entry $states {
    lassign $entry inst location master
    dict set known $inst 1
    if {[$inst getLocation] ne $location || [[$inst getMaster] getName] ne $master} {
      dict set changed $inst 1
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $known $inst] || [dict exists $changed $inst]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
          dict set touched $net 1
        }
      }
    }
  }
  foreach net [dict keys $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $output_drc -bottom_routing_layer M1 \
    -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
  return [dict size $touched]
}

# Extracts the routed wires in the session, writes them and reads them into each corner of the
# session: read once, they left the fast corner's hold some ps off. The caller defines the
# process corner first.
proc read_extracted {spef} {
  global platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
