set stage_input netlist
source flow/load.tcl
source flow/listed_pins.tcl

# OUTLINE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $hard_blocks} {
    if {![regexp {(\d+)\D*$} [$inst getName] -> number]} {
      error "partition [$inst getName] has no number"
    }
    dict set partitions $number $inst
  }
}
set rows [llength $partition_rows]
if {[dict size $partitions] != $rows * $partition_columns} {
  error "found [dict size $partitions] partitions for $rows rows of $partition_columns"
}
set master [[dict get $partitions 0] getMaster]
set block_width [expr {double([$master getWidth]) / $dbu}]
set block_height [expr {double([$master getHeight]) / $dbu}]

# The column pitch snaps down to 432 nm, so that no channel is wider than
# planned. Snapping the rows to the M4 tracks takes up to 0.3 um from the
# spine, which the outline adds back.
set column_pitch [expr {floor(($block_width + $channel_width) / 0.432) * 0.432}]
if {[info exists die_size]} {
  lassign $die_size die_width die_height
} else {
  set die_width [expr {2 * ($core_margin + $bay_width) + ($partition_columns - 1) * $column_pitch \
    + $block_width}]
  set die_height [expr {2 * $core_margin + $rows * $block_height + $spine_height + 0.3}]
  set die_width [expr {ceil($die_width / 0.432) * 0.432}]
  set die_height [expr {ceil($die_height / 0.27) * 0.27}]
}
puts [format "outline: partitions %.3f x %.3f um, die %.3f x %.3f um" \
  $block_width $block_height $die_width $die_height]

# The core keeps to whole sites and rows inside the margin.
set core_left [expr {ceil($core_margin / 0.054) * 0.054}]
set core_bottom [expr {ceil($core_margin / 0.27) * 0.27}]
set core_right [expr {$core_left + floor(($die_width - 2 * $core_left) / 0.054) * 0.054}]
set core_top [expr {$core_bottom + floor(($die_height - 2 * $core_bottom) / 0.27) * 0.27}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

# PARTITIONS
# The columns stand in the middle of the core. Corners snap to 432 nm in x
# and to the M4 tracks in y, so that the pins of the plain and the mirrored
# copies all land on the top's tracks.
set columns_width [expr {($partition_columns - 1) * $column_pitch + $block_width}]
set first_x [expr {round(($core_left + ($core_right - $core_left - $columns_width) / 2) / 0.432) * 0.432}]
dict for {number inst} $partitions {
  set row [expr {$number / $partition_columns}]
  set column [expr {$number % $partition_columns}]
  set orient [lindex $partition_rows $row]
  set x [expr {$first_x + $column * $column_pitch}]
  if {$row == 0} {
    set y [expr {floor(($core_top - $block_height) / 0.048) * 0.048}]
  } else {
    set y [expr {ceil(($core_bottom + $block_height - 0.024) / 0.048) * 0.048 + 0.024 - $block_height}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# ROWS
# The channels between partition columns carry wires only, so their rows go
# before the taps. The bays keep their short rows, whose end caps are taps.
cut_rows -halo_width_x $block_halo -halo_width_y $block_halo
set boxes [lmap inst [dict values $partitions] {$inst getBBox}]
set channel_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach left $boxes {
    foreach right $boxes {
      if {[$right xMin] > [$left xMax]
          && [$box xMin] >= [$left xMax] && [$box xMax] <= [$right xMin]
          && [$box yMin] < [$left yMax] && [$box yMax] > [$left yMin]} {
        lappend channel_rows $row
      }
    }
  }
}
foreach row [lsort -unique $channel_rows] {
  odb::dbRow_destroy $row
}
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $block_halo -halo_width_y $block_halo

# PINS
if {[info exists pin_places]} {
  make_listed_pins $block $pin_places
} else {
  set pins {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set edge ""
    foreach {prefix side} $pin_edges {
      if {[string first $prefix $name] == 0} {
        set edge $side
        break
      }
    }
    if {$edge eq ""} {
      error "port $name has no edge"
    }
    if {$name ne $clock_port} {
      dict lappend pins $edge $name
    }
  }
  dict for {edge names} $pins {
    set_io_pin_constraint -pin_names $names -region $edge:*
  }
  set clock_x [expr {round($die_width / 2 / 0.048) * 0.048 + 0.012}]
  place_pin -pin_name $clock_port -layer [lindex [dict get $pin_layers $spine_edge] 0] \
    -location [list $clock_x 0] -force_to_die_boundary

  # The chain ports of each clock are spread along the spine edge, a pair to
  # each stripe of the die, so that the chains stitched later by location start
  # and end beside their own ports.
  set spine_layer [lindex [dict get $pin_layers $spine_edge] 0]
  foreach entry $scan_chains {
    lassign $entry clock first count
    for {set index 0} {$index < $count} {incr index} {
      foreach {port share} {scan_in 0.25 scan_out 0.75} {
        set x [expr {($index + $share) / $count * $die_width}]
        set x [expr {round($x / 0.048) * 0.048 + 0.012}]
        place_pin -pin_name $port\[[expr {$first + $index}]\] -layer $spine_layer \
          -location [list $x 0] -force_to_die_boundary
      }
    }
  }

  place_pins -hor_layers [dict get $pin_layers left] -ver_layers [dict get $pin_layers bottom] \
    -corner_avoidance 4.0

}

hook floorplan
write_def $build/1_floorplan.def
