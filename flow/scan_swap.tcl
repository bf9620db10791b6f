source $::env(FLOW_DIR)/setup.tcl
read_db $build/2_grid.odb

set db [ord::get_db]
set block [ord::get_db_block]

# SCAN ENABLE NET
set scan_enable [$block findBTerm scan_en]
set enable_net [$scan_enable getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $scan_enable connect $enable_net
}

# FLOP SWAP
# The database can't swap masters whose pins differ, so each flop is made anew
# under its own name with its D, CLK and QN nets, and SE on scan_en.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx1_ASAP7_75t_(R|L|SL)$} $master_name -> vt]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $enable_net
  incr swapped
}
puts "scan swap: $swapped flops now SDFHx1"
global_connect

write_db $build/3_scan.odb
write_def $build/3_scan.def
