set check_name check_layout
source [file join [file dirname [info script]] report.tcl]

set design $::env(DESIGN)
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]
set layout [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build/9_final.def"}]
set report [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : "build/checks/layout_$design.txt"}]
source flow/$design.vars.tcl

# SLVT leaks about seven times more at SS than at TT, so the partition,
# which is placed eight times, keeps to 12%.
set max_slvt_share [dict get {shr_lane 0.12 shr_top 0.35} $design]
# Channels, bays and the spine are laid on a 0.432 um grid in x and a
# 0.27 um row grid in y. A plain channel may be at most its planned width,
# and so up to one step narrower; bays and the spine may be one step wider.
set x_step 0.432
set y_step 0.27

proc within {label value low high unit} {
  set text [format "%s %.3f %s, planned %.3f to %.3f" $label $value $unit $low $high]
  if {$value < $low - 1e-6 || $value > $high + 1e-6} {
    fail $text
  } else {
    pass $text
  }
}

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
foreach name $hard_blocks {
  if {![file exists [block_view $name].lef]} {
    fail "[block_view $name].lef is missing"
    finish
  }
  read_lef [block_view $name].lef
}
if {![file exists $layout]} {
  fail "$layout is missing"
  finish
}
read_def $layout
result "checking $layout"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}
proc area {box} {
  return [expr {[um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
}
set die [$block getDieArea]
set core [$block getCoreArea]

# Logic cells are the standard cells of type CORE, so fillers, taps and end
# caps are left out of the counts and areas.
set macros {}
set cells 0
set slvt 0
set placed 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  if {[$master getType] ne "CORE"} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {[$inst isPlaced]} {
    incr placed
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
if {$cells == 0} {
  fail "$layout holds no standard cells"
  finish
}

# SLVT SHARE
set share [expr {double($slvt) / $cells}]
set text [format "SLVT share %.1f%% (%d of %d logic cells), at most %.0f%%" \
  [expr {100 * $share}] $slvt $cells [expr {100 * $max_slvt_share}]]
if {$share > $max_slvt_share} {
  fail $text
} else {
  pass $text
}

# UTILIZATION
# Before placement a level with a planned starting utilization is judged by
# it, and otherwise by how full the rows are.
set core_area [area $core]
set macro_area 0.0
foreach macro $macros {
  set macro_area [expr {$macro_area + [area [$macro getBBox]]}]
}
set row_area 0.0
foreach row [$block getRows] {
  set row_area [expr {$row_area + [area [$row getBBox]]}]
}
if {$row_area == 0} {
  fail "$layout has no rows"
  finish
}
set used [expr {($cell_area + $macro_area) / $core_area}]
set fill [expr {$cell_area / $row_area}]
result [format "core %.1f um2, macros and partitions %.1f um2, logic cells %.1f um2, rows %.1f um2" \
  $core_area $macro_area $cell_area $row_area]
if {$placed == 0 && [info exists utilization]} {
  within "starting utilization" $used [expr {$utilization - 0.01}] [expr {$utilization + 0.01}] "of the core"
} else {
  set text [format "cells fill %.1f%% of the rows, at most %.0f%% (%.1f%% of the core with macros)" \
    [expr {100 * $fill}] [expr {100 * $max_row_density}] [expr {100 * $used}]]
  if {$fill > $max_row_density} {
    fail $text
  } else {
    pass $text
  }
}

# PARTITIONS, CHANNELS, BAYS AND SPINE
if {[llength $hard_blocks]} {
  set partitions {}
  foreach macro $macros {
    if {[[$macro getMaster] getName] ni $hard_blocks} continue
    if {![regexp {(\d+)\D*$} [$macro getName] -> number]} {
      fail "partition [$macro getName] has no number"
      continue
    }
    dict set partitions $number $macro
  }
  set rows [llength $partition_rows]
  if {[dict size $partitions] != $rows * $partition_columns} {
    fail "[dict size $partitions] partitions, planned [expr {$rows * $partition_columns}]"
    finish
  }
  proc partition {row column} {
    global partitions partition_columns
    return [[dict get $partitions [expr {$row * $partition_columns + $column}]] getBBox]
  }

  # Channels run between the columns of each row.
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 1} {$column < $partition_columns} {incr column} {
      set west [partition $row [expr {$column - 1}]]
      set east [partition $row $column]
      set gap [um [expr {[$east xMin] - [$west xMax]}]]
      set overlap [expr {min([$east yMax], [$west yMax]) - max([$east yMin], [$west yMin])}]
      set label "channel between partitions [expr {$row * $partition_columns + $column - 1}]\
        and [expr {$row * $partition_columns + $column}]"
      set height [expr {[$east yMax] - [$east yMin]}]
      if {$overlap < $height} {
        fail [format "%s: partitions are offset by %.3f um in y" $label [um [expr {$height - $overlap}]]]
      }
      within $label $gap [expr {$channel_width - $x_step}] $channel_width um
    }
  }

  # Bays stand between the core edge and the outer columns, over the full
  # height of the partitions.
  set west_edge [$core xMax]
  set east_edge [$core xMin]
  set north_low [$die yMax]
  set south_high [$die yMin]
  dict for {number macro} $partitions {
    set box [$macro getBBox]
    set west_edge [expr {min($west_edge, [$box xMin])}]
    set east_edge [expr {max($east_edge, [$box xMax])}]
    if {$number < $partition_columns} {
      set north_low [expr {min($north_low, [$box yMin])}]
    } else {
      set south_high [expr {max($south_high, [$box yMax])}]
    }
  }
  within "west bay" [um [expr {$west_edge - [$core xMin]}]] $bay_width [expr {$bay_width + $x_step}] um
  within "east bay" [um [expr {[$core xMax] - $east_edge}]] $bay_width [expr {$bay_width + $x_step}] um
  within "spine" [um [expr {$north_low - $south_high}]] $spine_height [expr {$spine_height + $y_step}] um
  within "core margin" [um [expr {[$core xMin] - [$die xMin]}]] $core_margin [expr {$core_margin + $x_step}] um

  # The spine lies across the middle of the die, so both rows stand as far
  # from their die edge.
  set north_gap [um [expr {[$die yMax] - [[partition 0 0] yMax]}]]
  set south_gap [um [expr {[[partition 1 0] yMin] - [$die yMin]}]]
  within "north margin less south margin" [expr {$north_gap - $south_gap}] [expr {-$y_step}] $y_step um
}

# PORTS
# Every output port is driven by a buffer of its own, whose output net holds
# the port and nothing else, and every input port's net holds the port and
# one buffer's input. The level's settings list the ports that are exempt in
# port_exceptions, each with its reason. Every other port net with another
# load or driver is listed.
set exempt [expr {[info exists port_exceptions] ? $port_exceptions : {}}]
proc port_net_fault {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return "no net"
  }
  set iterms [$net getITerms]
  set others [expr {[llength [$net getBTerms]] - 1}]
  set names [lmap iterm $iterms {format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  set text "net [$net getName] holds [llength $iterms] pins ([join [lrange $names 0 3] { }][expr {[llength $names] > 4 ? { ...} : {}}])"
  if {$others} {
    append text " and $others other ports"
  }
  if {[llength $iterms] != 1 || $others} {
    return $text
  }
  set iterm [lindex $iterms 0]
  set master [[[$iterm getInst] getMaster] getName]
  if {![string match BUF* $master]} {
    return "$text, a $master and no buffer"
  }
  if {[$bterm getIoType] eq "OUTPUT" && ![$iterm isOutputSignal]} {
    return "$text, which does not drive it"
  }
  if {[$bterm getIoType] eq "INPUT" && ![$iterm isInputSignal]} {
    return "$text, which it does not drive"
  }
  return ""
}
set port_count 0
set port_faults {}
set exempted {}
set unread {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT" && $net ne "NULL" && [llength [$net getITerms]] == 0 \
      && [llength [$net getBTerms]] == 1} {
    lappend unread $name
    continue
  }
  set fault [port_net_fault $bterm]
  set reason ""
  dict for {pattern why} $exempt {
    if {[string match $pattern $name]} {
      set reason $why
    }
  }
  if {$reason ne ""} {
    lappend exempted "$name ($reason)"
    continue
  }
  incr port_count
  if {$fault ne ""} {
    lappend port_faults "[string tolower [$bterm getIoType]] $name: $fault"
  }
}
foreach text $exempted {
  result "port exempt: $text"
}
if {[llength $unread]} {
  result "inputs that nothing reads: [join $unread { }]"
}
foreach text $port_faults {
  result "port shares its net: $text"
}
set text "[llength $port_faults] of $port_count port nets hold another load or driver"
if {[llength $port_faults]} {
  fail $text
} else {
  pass "$text: each output has a buffer of its own and each input one buffer"
}

# SPARES
# An unused spare has every input on a tie cell's net and its output open.
# Every placed logic cell but a buffer must lie within max_spare_distance
# of an island whose unused spares hold every planned kind.
# CHECK_DROP_ISLAND=NAME removes one island first, to see the check fail.
set max_spare_distance 30.0
if {[info exists ::env(CHECK_DROP_ISLAND)]} {
  set dropped 0
  foreach inst [$block getInsts] {
    if {[string match spare_$::env(CHECK_DROP_ISLAND)_* [$inst getName]]} {
      odb::dbInst_destroy $inst
      incr dropped
    }
  }
  result "removed $dropped cells of island $::env(CHECK_DROP_ISLAND)"
}

set kinds {}
foreach {master count} $spare_island_cells {
  regsub {_ASAP7_75t_\w+$} $master {} kind
  dict set kinds $kind $count
}
proc tied {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set islands {}
set counts {}
set used 0
set used_names {}
set spare_faults 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_([^_]+)_(.+)_\d+$} [$inst getName] -> island kind]} continue
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "spare [$inst getName] is not fixed in place"
    incr spare_faults
  }
  if {$kind eq "tie"} continue
  set unused 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal] && ![tied $iterm]} {
      set unused 0
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      set unused 0
    }
  }
  if {!$unused} {
    incr used
    lappend used_names [$inst getName]
    continue
  }
  dict incr counts [list $island $kind]
  set box [$inst getBBox]
  if {![dict exists $islands $island]} {
    dict set islands $island [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lassign [dict get $islands $island] x0 y0 x1 y1
    dict set islands $island [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
}

set complete {}
set total 0
foreach island [lsort -dictionary [dict keys $islands]] {
  set missing {}
  set short {}
  set cells 0
  dict for {kind count} $kinds {
    set have [expr {[dict exists $counts [list $island $kind]] ? [dict get $counts [list $island $kind]] : 0}]
    incr cells $have
    if {$have == 0} {
      lappend missing $kind
    } elseif {$have < $count} {
      lappend short "$kind $have of $count"
    }
  }
  incr total $cells
  lassign [dict get $islands $island] x0 y0 x1 y1
  set text [format "island %s at %.1f %.1f: %d unused spares" $island [um [expr {($x0 + $x1) / 2}]] \
    [um [expr {($y0 + $y1) / 2}]] $cells]
  if {[llength $short]} {
    append text " (" [join $short ", "] ")"
  }
  if {[llength $missing]} {
    result "$text, lacks [join $missing {, }]"
  } else {
    result "$text, every kind"
    dict set complete $island [dict get $islands $island]
  }
}
set kind_totals {}
dict for {key count} $counts {
  dict incr kind_totals [lindex $key 1] $count
}
result "spares by kind: [join [lmap kind [dict keys $kinds] {format %s=%d $kind [expr {[dict exists $kind_totals $kind] ? [dict get $kind_totals $kind] : 0}]}] { }]"
result [format "spares: %d unused in %d islands, %d complete, %d used" $total [dict size $islands] \
  [dict size $complete] $used]
if {$spare_faults == 0 && [dict size $islands]} {
  pass "every spare is fixed in place"
}

# ECO
# CHECK_ECO_EDITS=FILE names the edits that the layout carries, and none
# that it carries none, as on a release layout. The spares
# in use must be exactly the ones they name, and each island's count of each
# kind must have fallen by the spares used there and by no more. An island
# that an ECO has drawn on may lack a kind, so the distance rule below is
# then given as a figure and not judged.
set eco_layout [expr {[info exists ::env(CHECK_ECO_EDITS)] && $::env(CHECK_ECO_EDITS) ne ""}]
if {$eco_layout} {
  set expected {}
  if {$::env(CHECK_ECO_EDITS) ne "none"} {
    set input [open $::env(CHECK_ECO_EDITS)]
    while {[gets $input line] >= 0} {
      if {[regexp {^\s*(connect|disconnect)\s+(spare_\S+)} $line -> action name] && ![string match *_tie_* $name] \
          && [lsearch -exact $expected $name] < 0} {
        lappend expected $name
      }
    }
    close $input
  }
  set unexpected [lmap name $used_names {expr {[lsearch -exact $expected $name] < 0 ? $name : [continue]}}]
  set idle [lmap name $expected {expr {[lsearch -exact $used_names $name] < 0 ? $name : [continue]}}]
  if {[llength $unexpected] || [llength $idle]} {
    fail "spares in use differ from the edits: in use only [join $unexpected { }], named only [join $idle { }]"
  } else {
    if {$::env(CHECK_ECO_EDITS) eq "none"} {
      pass "no spare is in use, and no edits are given"
    } else {
      pass "the [llength $used_names] spares in use are the ones that [file tail $::env(CHECK_ECO_EDITS)] names"
    }
  }
  set fallen {}
  set count_faults 0
  # The planned islands are counted, so that an island gone from the
  # layout fails as well as one short of a kind.
  set planned_islands {}
  foreach {name x y} $spare_islands {
    lappend planned_islands $name
  }
  foreach island [lsort -dictionary $planned_islands] {
    dict for {kind planned} $kinds {
      set taken 0
      foreach name $expected {
        if {[regexp {^spare_([^_]+)_(.+)_\d+$} $name -> used_island used_kind] && $used_island eq $island \
            && $used_kind eq $kind} {
          incr taken
        }
      }
      set have [expr {[dict exists $counts [list $island $kind]] ? [dict get $counts [list $island $kind]] : 0}]
      if {$have != $planned - $taken} {
        fail "island $island holds $have unused $kind, planned $planned less $taken used"
        incr count_faults
      } elseif {$taken} {
        lappend fallen "$island $kind $planned to $have"
      }
    }
  }
  if {!$count_faults && [llength $fallen]} {
    pass "spare counts fell by exactly the spares used ([join $fallen {, }]) and no other changed"
  } elseif {!$count_faults} {
    pass "every island holds its planned count of each kind"
  }
}

# CHECK_NEAREST=PATTERN gives the nearest complete island of each cell that
# the pattern matches, to choose the spares of an ECO.
if {[info exists ::env(CHECK_NEAREST)] && $::env(CHECK_NEAREST) ne ""} {
  foreach inst [$block getInsts] {
    if {![string match $::env(CHECK_NEAREST) [$inst getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set ranked {}
    dict for {island island_box} $complete {
      lassign $island_box x0 y0 x1 y1
      set dx [expr {max($x0 - $x, 0, $x - $x1)}]
      set dy [expr {max($y0 - $y, 0, $y - $y1)}]
      lappend ranked [list [um [expr {hypot($dx, $dy)}]] $island]
    }
    set ranked [lsort -real -index 0 $ranked]
    result [format "nearest complete islands to %s: %s" [$inst getName] \
      [join [lmap entry [lrange $ranked 0 2] {format "%s %.1f um" [lindex $entry 1] [lindex $entry 0]}] ", "]]
  }
}

if {![dict size $complete]} {
  fail "no island holds every kind of spare"
} else {
  set worst {0 {} {}}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || ![$inst isPlaced]} continue
    if {[string match spare_* [$inst getName]] || [regexp {^(BUF|HB)} [$master getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest {}
    dict for {island island_box} $complete {
      lassign $island_box x0 y0 x1 y1
      set dx [expr {max($x0 - $x, 0, $x - $x1)}]
      set dy [expr {max($y0 - $y, 0, $y - $y1)}]
      set distance [expr {hypot($dx, $dy)}]
      if {![llength $nearest] || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $island]
      }
    }
    if {[lindex $nearest 0] > [lindex $worst 0]} {
      set worst [list [lindex $nearest 0] [$inst getName] [lindex $nearest 1]]
    }
  }
  lassign $worst distance name island
  set text [format "farthest logic cell %s is %.1f um from island %s, at most %.1f um" $name [um $distance] \
    $island $max_spare_distance]
  if {$eco_layout} {
    result "after the ECO, $text (not judged on an ECO layout)"
  } elseif {[um $distance] > $max_spare_distance} {
    fail $text
  } else {
    pass $text
  }
}

finish
