set platform $::env(PLATFORM_DIR)
set build $::env(BUILD)

# TECHNOLOGY AND CELLS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# VIA RESISTANCE
# The extractor takes each cut's resistance from the technology, where the kit's LEF gives none.
# The cut layers take the platform's own figures, which it gives for estimates in kilohms.
set rc_file [open $platform/setRC.tcl]
foreach line [split [read $rc_file] "\n"] {
  if {[regexp {set_layer_rc -via (\S+) -resistance (\S+)} $line -> cut kilohms]} {
    [[ord::get_db_tech] findLayer $cut] setResistance [expr {1000.0 * $kilohms}]
  }
}
close $rc_file

foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# CORNERS
# Stages that repair hold read the slow and fast views as corners of one session. Others read one corner.
if {[info exists ::env(CORNERS)]} {
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach lib $::env(LIB_FILES_[string toupper $corner]) {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}
source $::env(FLOW_DIR)/$::env(LEVEL)_settings.tcl

# Repair sizes flops only among the SDFH scan cells, so that none slips out of scan.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFH* DFFL* DHL* DLL* DFFASRHQN*}
