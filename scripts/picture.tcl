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
read_def $build/7_placed.def

# VIEW
# Cells, macros and pins only, at six pixels a micron, below which the viewer leaves out standard cells.
set block [ord::get_db_block]
set width [expr {int(6 * [[$block getDieArea] dx] / [$block getDbUnitsPerMicron])}]
save_image -width $width \
  -display_option {Layers/* false} \
  -display_option {Nets/* false} \
  -display_option {Instances/* true} \
  -display_option {Instances/Physical/* false} \
  $build/${level}_placed.png
