set stage_input netlist
source flow/load.tcl
source flow/listed_pins.tcl

# OUTLINE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
if {[info exists die_size]} {
  lassign $die_size die_width die_height
  set core_width [expr {$die_width - 2 * $core_margin}]
  set core_height [expr {$die_height - 2 * $core_margin}]
} else {
  set side [expr {sqrt(($cell_area + $macro_area) / $utilization)}]
  set core_width [expr {ceil($side / $site_width) * $site_width}]
  set core_height [expr {ceil($side / $row_height) * $row_height}]
  set die_width [expr {$core_width + 2 * $core_margin}]
  set die_height [expr {$core_height + 2 * $core_margin}]
}
puts [format "outline: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um" \
  $cell_area $macro_area $die_width $die_height]

set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

# MACROS
set width_used 0.0
set macros {}
foreach entry $macro_row {
  lassign $entry pattern orient gap
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro pattern $pattern matches [llength $found] instances"
  }
  set inst [lindex $found 0]
  set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  lappend macros [list $inst $orient $gap $width]
  set width_used [expr {$width_used + $width + ($gap eq "fill" ? 0 : $gap)}]
}
set fill_gap [expr {$core_width - $width_used}]

# The fill gap must keep rows that reach the north edge, or the grid stops
# below the macros and their supply pins are left without straps.
if {$fill_gap < $min_row_width} {
  error "macros need [format %.2f $width_used] um of a core [format %.2f $core_width] um wide"
}

# The macro pins are on a 48 nm M4 grid from their origin, so y snaps to the M4 tracks.
set x $core_margin
foreach entry $macros {
  lassign $entry inst orient gap width
  set x [expr {$x + ($gap eq "fill" ? $fill_gap : $gap)}]
  set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
  set y [expr {floor(($core_top - $height) / 0.048) * 0.048}]
  set x_on_grid [expr {floor($x / $site_width) * $site_width}]
  place_macro -macro_name [$inst getName] -location [list $x_on_grid $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set x [expr {$x + $width}]
}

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

  # Pins stay clear of the stretch of an edge that a macro stands against.
  set excludes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set low [expr {double([$box yMin]) / $dbu - $macro_halo}]
    set high [expr {double([$box yMax]) / $dbu + $macro_halo}]
    if {[$box xMin] <= $core_margin * $dbu + 1} {
      lappend excludes -exclude left:$low-$high
    }
    if {[$box xMax] >= $core_right * $dbu - 1} {
      lappend excludes -exclude right:$low-$high
    }
  }

  # The west and east pins keep to the spine end of their edges, because the
  # top can buffer their long hauls only in the spine and the bays.
  dict for {edge names} $pins {
    set region $edge:*
    if {[dict exists $pin_spans $edge]} {
      lassign [dict get $pin_spans $edge] low high
      set length [expr {$edge in {left right} ? $die_height : $die_width}]
      set region [format "%s:%.3f-%.3f" $edge [expr {$low * $length}] [expr {$high * $length}]]
    }
    set_io_pin_constraint -pin_names $names -region $region
  }
  set clock_x [expr {round($die_width / 2 / 0.048) * 0.048 + 0.012}]
  place_pin -pin_name $clock_port -layer [dict get $pin_layers $spine_edge] \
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
    -corner_avoidance 2.0 {*}$excludes
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_width

hook floorplan
write_def $build/1_floorplan.def
