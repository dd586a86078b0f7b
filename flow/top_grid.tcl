set stage_input 1_floorplan
source flow/load.tcl

# SUPPLIES
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# MESH PITCHES
# M9 pairs stand over each bay and divide the core between them evenly, on
# the 80 nm grid of M9. M8 pairs divide the distance between the two rows of
# partitions evenly, so that one pair is centred on every partition.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set m9 [dict get $mesh_layers M9]
set pair [expr {2 * [dict get $m9 width] + [dict get $m9 spacing]}]
set first [expr {$bay_width / 2 - $pair / 2}]
set span [expr {$core_width - 2 * $first - $pair}]
set columns [expr {2 * round($span / (2 * $mesh_pitch))}]
set m9_pitch [expr {floor($span / $columns / 0.08) * 0.08}]

set middles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $hard_blocks} continue
  set box [$inst getBBox]
  lappend middles [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set partition_height [expr {double([$box getDY]) / $dbu}]
}
set middles [lsort -unique -real $middles]
set rows_apart [expr {[lindex $middles end] - [lindex $middles 0]}]
set m8 [dict get $mesh_layers M8]
set m8_pitch [expr {$rows_apart / round($rows_apart / $mesh_pitch)}]
set m8_half [expr {([dict get $m8 width] + [dict get $m8 spacing]) / 2}]
set m8_offset [expr {fmod([lindex $middles 0] - $m8_half - $core_bottom, $m8_pitch)}]
puts [format "mesh: M9 pairs every %.3f um, M8 pairs every %.3f um" $m9_pitch $m8_pitch]

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
dict for {layer strap} $core_straps {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] \
    -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
set m7 [dict get $mesh_layers M7]
add_pdn_stripe -grid core -layer M7 -width [dict get $m7 width] -spacing [dict get $m7 spacing] \
  -pitch [expr {2 * $m9_pitch}] -offset [dict get $m7 offset]
add_pdn_stripe -grid core -layer M8 -width [dict get $m8 width] -spacing [dict get $m8 spacing] \
  -pitch $m8_pitch -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width [dict get $m9 width] -spacing [dict get $m9 spacing] \
  -pitch $m9_pitch -offset $first
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
foreach {lower upper} {M5 M6 M6 M7 M7 M8 M8 M9} {
  add_pdn_connect -grid core -layers [list $lower $upper] -cut_pitch [dict get $cut_pitches $lower]
}

# PARTITION GRID
define_pdn_grid -name partitions -macro -cells $hard_blocks -voltage_domains CORE \
  -halo [lrepeat 4 $partition_grid_halo]
set m6 [dict get $partition_straps M6]
set m6_half [expr {([dict get $m6 width] + [dict get $m6 spacing]) / 2}]
add_pdn_stripe -grid partitions -layer M6 -width [dict get $m6 width] -spacing [dict get $m6 spacing] \
  -pitch [dict get $m6 pitch] -offset [expr {fmod($partition_height / 2 - $m6_half, [dict get $m6 pitch])}] \
  -starts_with POWER
set m7 [dict get $partition_straps M7]
add_pdn_stripe -grid partitions -layer M7 -width [dict get $m7 width] -spacing [dict get $m7 spacing] \
  -pitch $m9_pitch -offset [dict get $m7 offset]
foreach {lower upper} {M5 M6 M6 M7 M7 M8} {
  add_pdn_connect -grid partitions -layers [list $lower $upper] -cut_pitch [dict get $cut_pitches $lower]
}

pdngen
hook grid
write_def $build/2_grid.def
