set stage_input 3_scan_swap
source flow/load.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# FREE SITES
# Each row keeps the spans that taps, macros and earlier islands already
# hold, so an island packs around them.
set taken {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  dict lappend taken [list [$box yMin] [$box yMax]] [list [$box xMin] [$box xMax]]
}

proc row_is_free {row_box x_low x_high} {
  global taken
  if {$x_low < [$row_box xMin] || $x_high > [$row_box xMax]} {
    return 0
  }
  dict for {span boxes} $taken {
    lassign $span y_low y_high
    if {$y_high <= [$row_box yMin] || $y_low >= [$row_box yMax]} continue
    foreach box $boxes {
      lassign $box low high
      if {$x_low < $high && $x_high > $low} {
        return 0
      }
    }
  }
  return 1
}

# ISLAND CONTENT
# Every island takes one of each group in this order, so that each tie cell
# sits among the inputs that it drives.
set kinds {}
foreach {master count} $spare_island_cells {
  for {set index 0} {$index < $count} {incr index} {
    lappend kinds [list $master $index]
  }
}

proc input_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq "INPUT"} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

set groups {}
set group {}
set loads 0
foreach kind $kinds {
  set master [$db findMaster [lindex $kind 0]]
  if {$master eq "NULL"} {
    error "spares: no cell [lindex $kind 0]"
  }
  set pins [llength [input_pins $master]]
  if {$loads + $pins > $spare_tie_loads && [llength $group]} {
    lappend groups $group
    set group {}
    set loads 0
  }
  lappend group $kind
  incr loads $pins
}
lappend groups $group

# PLACEMENT
# Cells fill the island's rows from its south-west corner, row by row, in
# the row's orientation, and are fixed there.
set tie_master [$db findMaster $spare_tie_cell]
set rows [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [$block getRows]]

foreach {island center_x center_y} $spare_islands {
  set origin [[[lindex $rows 0] getBBox] xMin]
  set x_low [expr {round(($center_x - $spare_island_width / 2.0) * $dbu)}]
  set x_low [expr {$origin + ($x_low - $origin) / $site_width * $site_width}]
  set x_high [expr {round(($center_x + $spare_island_width / 2.0) * $dbu)}]
  set candidates {}
  foreach row $rows {
    set box [$row getBBox]
    if {[$box xMin] > $x_low || [$box xMax] < $x_high} continue
    lappend candidates [list [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - $center_y * $dbu)}] $row]
  }
  set order [lmap entry [lsort -real -index 0 $candidates] {lindex $entry 1}]
  set used [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} \
    [lrange $order 0 [expr {$spare_island_rows - 1}]]]

  set cells {}
  set tie_index 0
  foreach group $groups {
    set tie_name spare_${island}_tie_$tie_index
    lappend cells [list $tie_master $tie_name ${tie_name}_net]
    foreach kind $group {
      lassign $kind master_name index
      regsub {_ASAP7_75t_\w+$} $master_name {} short
      lappend cells [list [$db findMaster $master_name] spare_${island}_${short}_$index ${tie_name}_net]
    }
    incr tie_index
  }

  set row_index 0
  set x $x_low
  foreach cell $cells {
    lassign $cell master name tie
    set width [$master getWidth]
    while 1 {
      if {$row_index >= [llength $used]} {
        error "spares: island $island is full at $name"
      }
      set row [lindex $used $row_index]
      set row_box [$row getBBox]
      if {$x + $width > $x_high} {
        incr row_index
        set x $x_low
        continue
      }
      if {[row_is_free $row_box $x [expr {$x + $width}]]} break
      incr x $site_width
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$row_box yMin]
    $inst setPlacementStatus FIRM
    dict lappend taken [list [$row_box yMin] [$row_box yMax]] [list $x [expr {$x + $width}]]
    incr x $width

    if {$master eq $tie_master} {
      set net [odb::dbNet_create $block $tie]
      [$inst findITerm L] connect $net
    } else {
      set net [$block findNet $tie]
      foreach pin [input_pins $master] {
        [$inst findITerm $pin] connect $net
      }
    }
  }
  puts [format "spares: island %s at %.1f %.1f, %d cells in %d rows" $island $center_x $center_y \
    [llength $cells] [expr {$row_index + 1}]]
}
global_connect

hook spares
write_def $build/3_spares.def
