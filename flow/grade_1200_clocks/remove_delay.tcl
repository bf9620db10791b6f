source $::env(FLOW_DIR)/setup.tcl
read_db $build/14_clocks.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
source $::env(RELEASE_FLOW_DIR)/padding.tcl
source [file dirname [info script]]/common.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

set block [ord::get_db_block]

# LANES
set lanes {}
foreach net [lane_nets $block] {
  dict set lanes [$net getName] 1
}

# PORT PATHS
# The top's views keep release 2.0's arcs at the host, AHB and TSV ports, so a delay cell on a path
# from or to one of those ports stays, with its chain.
set inputs [get_ports {host_* ahb_* tsv_rx_data*} -filter "direction == input"]
set outputs [get_ports {host_* ahb_* tsv_tx_data*} -filter "direction == output"]
set port_cells {}
foreach cell [concat [get_fanout -from $inputs -only_cells -flat] [get_fanin -to $outputs -only_cells -flat]] {
  dict set port_cells [get_full_name $cell] 1
}

# SLACK TABLES
# One table for each mode and corner, from flow/grade_1200_clocks/hold_slack.tcl on this database
# with its extracted parasitics. A missing table or cell stops the stage.
set tables {}
foreach mode {func shift} {
  foreach corner {SS FF} {
    set file $build/hold_slack_${mode}_$corner.tsv
    if {![file exists $file]} {
      error "no hold slack table $file"
    }
    set table [open $file]
    foreach line [split [string trim [read $table]] "\n"] {
      lassign [split $line \t] name master slack delay
      dict set tables $name "$mode $corner" [list $slack $delay]
    }
    close $table
    lappend runs "$mode $corner"
  }
}

# DELAY CELLS TAKEN OUT
# Each cell of a chain, from its start, is taken out if, in every mode at both corners, the worst
# hold slack through the chain less all the delay taken out of it still keeps the level's margin.
# A chain on a lane or a port path stays whole.
set cells [lmap inst [$block getInsts] {expr {[string match hold* [$inst getName]] ? $inst : [continue]}}]
set removed {}
set kept_lane 0
set kept_port 0
set kept_unconstrained 0
foreach chain [padding_chains $cells] {
  set names [lmap inst $chain {$inst getName}]
  set on_lane 0
  foreach inst $chain {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [dict exists $lanes [$net getName]]} {
        set on_lane 1
      }
    }
  }
  if {$on_lane} {
    incr kept_lane [llength $chain]
    continue
  }
  if {[llength [lmap name $names {expr {[dict exists $port_cells $name] ? $name : [continue]}}]]} {
    incr kept_port [llength $chain]
    continue
  }
  set room {}
  set constrained 0
  foreach run $runs {
    set worst 1e9
    foreach name $names {
      if {![dict exists $tables $name $run]} {
        error "$name: not in the hold slack table of $run"
      }
      set slack [lindex [dict get $tables $name $run] 0]
      if {$slack ne "unconstrained"} {
        set worst [expr {min($worst, $slack)}]
        set constrained 1
      }
    }
    dict set room $run [expr {$worst - $hold_margin}]
  }
  if {!$constrained} {
    incr kept_unconstrained [llength $chain]
    continue
  }
  set taken {}
  foreach name $names {
    set fits 1
    foreach run $runs {
      if {[lindex [dict get $tables $name $run] 1] > [dict get $room $run]} {
        set fits 0
      }
    }
    if {$fits} {
      foreach run $runs {
        dict set room $run [expr {[dict get $room $run] - [lindex [dict get $tables $name $run] 1]}]
      }
      lappend taken $name
    }
  }
  if {[llength $taken]} {
    lappend removed {*}$taken
    puts "delay taken out: [join $taken ,] of chain [join $names ,]"
  }
}
puts "delay cells: [llength $cells], [llength $removed] taken out, $kept_lane kept on lanes, $kept_port on port paths, $kept_unconstrained with no constrained path"

# REMOVAL AND ROUTING
# The nets on both sides of each removed cell are joined, and whichever of them remains is routed
# again.
global_route -start_incremental
set joined {}
foreach name $removed {
  set inst [$block findInst $name]
  foreach pin {A Y} {
    lappend joined [[[$inst findITerm $pin] getNet] getName]
  }
  $inst setDoNotTouch 0
}
if {[llength $removed]} {
  remove_buffers {*}$removed
}
set nets [lmap name [lsort -unique $joined] {
  expr {[set net [$block findNet $name]] ne "NULL" ? $net : [continue]}
}]
set cleared [route_nets $nets $build/15_delay_drc.rpt]
puts "joined nets routed again: [llength $nets], $cleared of them with wires that the removal left"

write_db $build/15_delay.odb
write_def $build/15_delay.def
