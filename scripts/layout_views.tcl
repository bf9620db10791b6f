set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set out $::env(OUT)
file mkdir $out

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF)

# NETLIST
# Taps, fill and other cells without logic are left out of the netlist.
write_verilog $out/$level.v

# PARASITICS
# A routed layout is extracted. A placed one gets the flow's own estimate, with clock wires on
# the layer that the flow assumes for them.
source $platform/setRC.tcl
source $::env(FLOW_DIR)/${level}_settings.tcl
if {[info exists clock_wire_layer]} {
  set_wire_rc -clock -layer $clock_wire_layer
}

set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

set note [open $out/$level.source w]
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/$level.spef
  puts $note "$::env(DEF), extracted from routing"
} else {
  estimate_parasitics -placement -spef_file $out/$level.spef
  puts $note "$::env(DEF), estimated from placement"
}
close $note
