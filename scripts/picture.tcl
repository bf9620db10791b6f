set platform $::env(PLATFORM_DIR)
set build [file normalize $::env(BUILD)]
set level $::env(LEVEL)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : ""}] {
  read_lef $lef
}
read_def $::env(DEF)
set stage $::env(STAGE)

# VIEW
# Placed views show cells, macros and pins at four to six pixels a micron, below which the viewer
# leaves out standard cells. Routed views show the signal and clock wires, at most 480 pixels
# wide. Both limits keep the files small.
set block [ord::get_db_block]
set die_width [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron]}]
set routed [expr {$stage eq "routed"}]
set width [expr {int($routed ? min(6 * $die_width, 480) : max(4 * $die_width, min(6 * $die_width, 700)))}]
save_image -width $width \
  -display_option [list Layers/* $routed] \
  -display_option [list Nets/* $routed] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/* true} \
  -display_option {Instances/Physical/* false} \
  $build/${level}_$stage.png
