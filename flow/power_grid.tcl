source $::env(FLOW_DIR)/setup.tcl
read_db $build/1_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# RAILS AND STRAPS
# A channel takes its supply pins on the M6 straps, where the top's M7 mesh drops onto them.
# At the top the M5 and M6 straps serve its rows and SRAMs and stop at the channels.
define_pdn_grid -name core -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

if {$::env(LEVEL) eq "whirligig"} {

  # MESH
  # The M7 to M9 mesh spans the whole die, M9 taking the bumps. Via arrays between M6 and M7 and
  # between M8 and M9 are spread, since the default pitch breaks the kit's via spacing. M8 and M9
  # step 10.8 um, because at 21.6 the SRAMs in the far corners dropped just over 2%.
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 4.0
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 4.0
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  # CHANNEL DROPS
  define_pdn_grid -name channels -macro -cells channel -halo {0 0 0 0}
  add_pdn_connect -grid channels -layers {M6 M7} -cut_pitch 0.078

  # SRAM PINS
  define_pdn_grid -name rams -macro -cells {fakeram7_256x32 fakeram_256x64} -halo {2 2 2 2}
  add_pdn_connect -grid rams -layers {M4 M5}
}
pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/2_grid.odb
write_def $build/2_grid.def
