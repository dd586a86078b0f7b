set stage_input 1_floorplan
source flow/load.tcl

# SUPPLIES
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# MESH
# M9 runs north to south with one pair of straps over each bay. Its vias need
# a cut pitch of 114 nm, wider than the one that pdngen picks, to meet the
# via spacing of the kit.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $dbu}]
set m9 [dict get $mesh_layers M9]
set pair [expr {2 * [dict get $m9 width] + [dict get $m9 spacing]}]
set first [expr {$bay_width / 2 - $pair / 2}]
set columns [expr {round(($core_width - 2 * $first - $pair) / $mesh_pitch)}]
set m9_pitch [expr {($core_width - 2 * $first - $pair) / $columns}]
set m9_pitch [expr {floor($m9_pitch / 0.08) * 0.08}]

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width [dict get $m9 width] -spacing [dict get $m9 spacing] \
  -pitch $m9_pitch -offset $first
add_pdn_connect -grid core -layers {M1 M2}
# The stacks keep M6 and M7 at their least width, because pads of the
# straps' width break the kit's 640 nm limit on those layers.
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $mesh_cut_pitch -min_width_layers {M6 M7}

# PARTITION GRID
# M8 runs east to west over the partitions only, where it crosses their M5
# supply pins. Over the spine and the bays it would block the rails' vias.
define_pdn_grid -name partitions -macro -cells $hard_blocks -voltage_domains CORE \
  -halo [list $block_halo $block_halo $block_halo $block_halo]
set m8 [dict get $mesh_layers M8]
add_pdn_stripe -grid partitions -layer M8 -width [dict get $m8 width] -spacing [dict get $m8 spacing] \
  -pitch $partition_strap_pitch -offset [expr {$partition_strap_pitch / 4}]
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch $mesh_cut_pitch -min_width_layers {M6 M7}
add_pdn_connect -grid partitions -layers {M8 M9} -cut_pitch $mesh_cut_pitch

pdngen
hook grid
write_def $build/2_grid.def
