set platform $::env(PLATFORM_DIR)
set build $::env(BUILD)

# TECHNOLOGY AND CELLS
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
source $::env(FLOW_DIR)/$::env(LEVEL)_settings.tcl

# Repair sizes flops only among the SDFH scan cells, so that none slips out of scan.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFH* DFFL* DHL* DLL* DFFASRHQN*}
