set design $::env(DESIGN)
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]
source flow/$design.vars.tcl

# Hardened blocks are read from their own build folders.
proc block_view {name} {
  set folder [expr {[info exists ::env(BLOCK_DIR)] ? $::env(BLOCK_DIR) : "build/$name"}]
  return $folder/$name
}

# LAYOUT
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach master $kit_macros {
  read_lef $platform/lef/$master.lef
}
foreach block $hard_blocks {
  read_lef [block_view $block].lef
}
read_def $build/$::env(PICTURE_DEF).def

# IMAGE
# PICTURE_AREA, in um, draws one part of the die at the same number of pixels.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set margin [expr {0.02 * [$die dx]}]
set area [lmap value [list [expr {[$die xMin] - $margin}] [expr {[$die yMin] - $margin}] \
  [expr {[$die xMax] + $margin}] [expr {[$die yMax] + $margin}]] {expr {double($value) / $dbu}}]
if {[info exists ::env(PICTURE_AREA)]} {
  set area $::env(PICTURE_AREA)
}
lassign $area left bottom right top
save_image -area $area -resolution [expr {double($right - $left) / $picture_pixels}] \
  -display_option [list Nets/Power $picture_supplies] \
  -display_option [list Nets/Ground $picture_supplies] \
  $::env(PICTURE)
