source $::env(RELEASE_FLOW_DIR)/setup.tcl

# HOLD DELAY CELLS
# From the clock tree on, hold repair may take the kit's delay cells, which give more delay for
# their area than the buffers that it takes otherwise. Earlier steps would take them as port and
# repair buffers, so they stay barred there, as do the other weak cells throughout.
if {[info exists ::env(HOLD_DELAY_CELLS)]} {
  set dont_use [lsearch -all -inline -not -exact $dont_use {*xp*_ASAP7*}]
  foreach name [lsort -unique [lmap cell [get_lib_cells *xp*_ASAP7*] {get_name $cell}]] {
    if {![string match HB* $name]} {
      lappend dont_use $name
    }
  }
}
