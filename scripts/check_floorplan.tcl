set design $::env(DESIGN)
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]
set layout [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build/6_place.def"}]
source flow/$design.vars.tcl

# Hardened blocks are read from their own build folders.
proc block_view {name} {
  set folder [expr {[info exists ::env(BLOCK_DIR)] ? $::env(BLOCK_DIR) : "build/$name"}]
  return $folder/$name
}

set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}
proc pass {message} {
  puts "pass: $message"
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
  read_lef [block_view $name].lef
}
if {![file exists $layout]} {
  puts "FAIL: $layout is missing"
  exit 1
}
read_def $layout

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}
set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
set cells {}
set placed_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] eq "CORE"} {
    lappend cells $inst
    if {[$inst isPlaced]} {
      incr placed_cells
    }
  }
}
set stage [expr {$placed_cells > 0 ? "placed" : "floorplan"}]
puts "checking $layout as a $stage layout"

# ROUTING LAYERS
# The limits file holds the highest signal and supply layers of the level.
set limits [open signoff/$design.limits.toml]
set text [read $limits]
close $limits
if {![regexp {top_layer\s*=\s*"M(\d+)"} $text -> top_layer]
    || ![regexp {top_supply_layer\s*=\s*"M(\d+)"} $text -> top_supply_layer]} {
  fail "signoff/$design.limits.toml gives no routing layers"
  set top_layer 0
  set top_supply_layer 0
}
foreach {kind range} [list signal $signal_layers clock $clock_layers] {
  regexp {M(\d+)$} $range -> highest
  if {$highest > $top_layer} {
    fail "$kind layers $range reach above M$top_layer"
  } else {
    pass "$kind layers $range"
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      regexp {M(\d+)} [[$box getTechLayer] getName] -> number
      set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $top_supply_layer : $top_layer}]
      if {$number > $limit} {
        fail "pin [$bterm getName] on M$number, above M$limit"
      }
    }
  }
}
set highest_supply 0
foreach net [$block getNets] {
  set special [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      regexp {M(\d+)} [[$box getTechLayer] getName] -> number
      if {$special && $number > $highest_supply} {
        set highest_supply $number
      }
    }
  }
}
if {$highest_supply > $top_supply_layer} {
  fail "supply grid reaches M$highest_supply, above M$top_supply_layer"
} elseif {$highest_supply > 0} {
  pass "supply grid ends on M$highest_supply"
}

# PIN SIDES
proc pin_box {bterm} {
  foreach bpin [$bterm getBPins] {
    return [$bpin getBBox]
  }
  return ""
}
proc pin_edge {box die} {
  set distances [list \
    left [expr {[$box xMin] - [$die xMin]}] right [expr {[$die xMax] - [$box xMax]}] \
    bottom [expr {[$box yMin] - [$die yMin]}] top [expr {[$die yMax] - [$box yMax]}]]
  set best ""
  foreach {edge distance} $distances {
    if {$best eq "" || $distance < $nearest} {
      set best $edge
      set nearest $distance
    }
  }
  return [list $best $nearest]
}
set misplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set expected ""
  foreach {prefix side} $pin_edges {
    if {[string first $prefix $name] == 0} {
      set expected $side
      break
    }
  }
  set box [pin_box $bterm]
  if {$expected eq "" || $box eq ""} {
    fail "pin $name has no edge or no shape"
    incr misplaced
    continue
  }
  lassign [pin_edge $box $die] edge distance
  if {$edge ne $expected || $distance > 0.1 * $dbu} {
    fail "pin $name is on the $edge edge, planned $expected"
    incr misplaced
  } elseif {[info exists pin_spans] && [dict exists $pin_spans $edge]} {
    lassign [dict get $pin_spans $edge] low high
    set along [expr {$edge in {left right} ? double([$box yMin] + [$box yMax]) / 2 / [$die dy]
      : double([$box xMin] + [$box xMax]) / 2 / [$die dx]}]
    if {$along < $low || $along > $high} {
      fail [format "pin %s lies at %.2f of the %s edge, outside %.2f to %.2f" $name $along $edge $low $high]
      incr misplaced
    }
  }
}
if {$misplaced == 0} {
  pass "[llength [$block getBTerms]] pins on their edges"
}
set box [pin_box [$block findBTerm $clock_port]]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set offset [um [expr {abs(([$box xMin] + [$box xMax]) / 2 - $middle)}]]
if {$offset > 1.0 || [lindex [pin_edge $box $die] 0] ne $spine_edge} {
  fail [format "clock pin %.2f um from the middle of the %s edge" $offset $spine_edge]
} else {
  pass [format "clock pin %.2f um from the middle of the %s edge" $offset $spine_edge]
}

# Pins stay off the stretch of an edge that a macro stands against.
foreach macro $macros {
  set mbox [$macro getBBox]
  foreach bterm [$block getBTerms] {
    set box [pin_box $bterm]
    if {$box eq ""} continue
    lassign [pin_edge $box $die] edge
    set beside [expr {$edge in {left right}
      && [$box yMax] > [$mbox yMin] && [$box yMin] < [$mbox yMax]
      && ($edge eq "left" ? [$mbox xMin] - [$core xMin] : [$core xMax] - [$mbox xMax]) < 1 * $dbu}]
    if {$beside} {
      fail "pin [$bterm getName] lies beside macro [$macro getName]"
    }
  }
}

# MACROS
if {[info exists macro_row]} {
  foreach entry $macro_row {
    lassign $entry pattern orient
    set found [lsearch -all -inline -glob [lmap macro $macros {$macro getName}] $pattern]
    if {[llength $found] != 1} {
      fail "macro $pattern matches [llength $found] instances"
      continue
    }
    set macro [$block findInst [lindex $found 0]]
    set mbox [$macro getBBox]
    if {[$macro getOrient] ne $orient} {
      fail "macro [$macro getName] is [$macro getOrient], planned $orient"
    }
    set gap [um [expr {[$core yMax] - [$mbox yMax]}]]
    if {$gap < 0 || $gap > 0.1} {
      fail [format "macro %s stands %.3f um from the north edge" [$macro getName] $gap]
    }

    # The edge that holds the signal pins must face open space, not the
    # edge of the core or the back of another macro.
    set west 0
    set east 0
    foreach mterm [[$macro getMaster] getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set pin [$mterm getBBox]
      if {[$pin xMin] < [[$macro getMaster] getWidth] / 2} {
        incr west
      } else {
        incr east
      }
    }
    set pin_side [expr {$west > $east ? "west" : "east"}]
    if {[string match *Y* [$macro getOrient]]} {
      set pin_side [expr {$pin_side eq "west" ? "east" : "west"}]
    }
    if {$pin_side eq "west"} {
      set room_low [expr {[$mbox xMin] - 4 * $dbu}]
      set room_high [$mbox xMin]
    } else {
      set room_low [$mbox xMax]
      set room_high [expr {[$mbox xMax] + 4 * $dbu}]
    }
    set blocked [expr {$room_low < [$core xMin] || $room_high > [$core xMax]}]
    foreach other $macros {
      set obox [$other getBBox]
      if {$other ne $macro && [$obox xMax] > $room_low && [$obox xMin] < $room_high
          && [$obox yMax] > [$mbox yMin] && [$obox yMin] < [$mbox yMax]} {
        set blocked 1
      }
    }
    if {$blocked} {
      fail "pins of macro [$macro getName] face no open space on its $pin_side side"
    } else {
      pass "macro [$macro getName] [$macro getOrient], flush north, pins facing $pin_side"
    }
  }
}

if {[info exists partition_rows]} {
  set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
  foreach macro $macros {
    regexp {(\d+)\D*$} [$macro getName] -> number
    set row [expr {$number / $partition_columns}]
    set orient [lindex $partition_rows $row]
    set mbox [$macro getBBox]
    set north [expr {[$mbox yMin] > $middle_y}]
    if {[$macro getOrient] ne $orient || $north != ($row == 0)} {
      fail "partition [$macro getName] is [$macro getOrient] in the [expr {$north ? "north" : "south"}] row"
    } else {
      pass "partition [$macro getName] $orient"
    }
  }
}

# KEEP-OUTS
# No row and no cell lies within the halo of a macro.
set halo [expr {[info exists macro_halo] ? $macro_halo : $block_halo}]
set intruders 0
foreach macro $macros {
  set mbox [$macro getBBox]
  set low_x [expr {[$mbox xMin] - $halo * $dbu + 1}]
  set high_x [expr {[$mbox xMax] + $halo * $dbu - 1}]
  set low_y [expr {[$mbox yMin] - $halo * $dbu + 1}]
  set high_y [expr {[$mbox yMax] + $halo * $dbu - 1}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] > $low_x && [$box xMin] < $high_x && [$box yMax] > $low_y && [$box yMin] < $high_y} {
      fail "row [$row getName] enters the halo of [$macro getName]"
      incr intruders
      break
    }
  }
  foreach cell $cells {
    if {![$cell isPlaced]} continue
    set box [$cell getBBox]
    if {[$box xMax] > $low_x && [$box xMin] < $high_x && [$box yMax] > $low_y && [$box yMin] < $high_y} {
      fail "cell [$cell getName] enters the halo of [$macro getName]"
      incr intruders
      break
    }
  }
}
if {$intruders == 0} {
  pass [format "no row or cell within %.1f um of a macro" $halo]
}

# Between partition columns the channels hold no rows and are at most
# their planned width.
if {[info exists partition_rows]} {
  set widest_channel $channel_width
  set crowded 0
  foreach left $macros {
    foreach right $macros {
      set lbox [$left getBBox]
      set rbox [$right getBBox]
      if {[$rbox xMin] <= [$lbox xMax] || [$rbox xMin] - [$lbox xMax] > 2 * $channel_width * $dbu
          || [$rbox yMin] != [$lbox yMin]} continue
      set gap [um [expr {[$rbox xMin] - [$lbox xMax]}]]
      if {$gap > $widest_channel + 0.001} {
        fail [format "channel east of %s is %.3f um wide, over %.3f um" [$left getName] $gap $widest_channel]
        incr crowded
      }
      foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] >= [$lbox xMax] && [$box xMax] <= [$rbox xMin]
            && [$box yMin] < [$lbox yMax] && [$box yMax] > [$lbox yMin]} {
          fail "row [$row getName] lies in the channel east of [$left getName]"
          incr crowded
          break
        }
      }
    }
  }
  if {$crowded == 0} {
    pass [format "channels between partitions hold no rows and are at most %.3f um wide" $widest_channel]
  }
}

# UTILIZATION
proc master_area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set macro_area 0.0
foreach macro $macros {
  set macro_area [expr {$macro_area + [master_area [$macro getMaster]]}]
}
set cell_area 0.0
foreach cell $cells {
  set cell_area [expr {$cell_area + [master_area [$cell getMaster]]}]
}
set used [expr {($cell_area + $macro_area) / $core_area}]
if {$stage eq "floorplan" && [info exists utilization] && ![info exists die_size]} {
  if {abs($used - $utilization) > 0.01} {
    fail [format "starting utilization %.3f, planned %.2f" $used $utilization]
  } else {
    pass [format "starting utilization %.3f of a %.2f x %.2f um core" $used [um [$core dx]] [um [$core dy]]]
  }
  set shape [expr {double([$core dx]) / [$core dy]}]
  if {abs($shape - 1.0) > 0.01} {
    fail [format "core is %.3f times as wide as tall, planned square" $shape]
  }
}
if {$stage eq "placed"} {
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
  }
  set density [expr {$cell_area / $row_area}]
  if {$density > $max_row_density} {
    fail [format "cells fill %.1f%% of the rows, over %.0f%%" [expr {100 * $density}] [expr {100 * $max_row_density}]]
  } else {
    pass [format "utilization %.1f%% of the core, cells fill %.1f%% of the rows" \
      [expr {100 * $used}] [expr {100 * $density}]]
  }
}

# REGIONS
# The top's own cells stand in the spine or in a bay, never over a channel.
if {$stage eq "placed" && [info exists partition_rows]} {
  set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
  set west [$die xMax]
  set east [$die xMin]
  set spine_low [$die yMin]
  set spine_high [$die yMax]
  foreach macro $macros {
    set mbox [$macro getBBox]
    set west [expr {min($west, [$mbox xMin])}]
    set east [expr {max($east, [$mbox xMax])}]
    if {[$mbox yMax] < $middle_y} {
      set spine_low [expr {max($spine_low, [$mbox yMax])}]
    } else {
      set spine_high [expr {min($spine_high, [$mbox yMin])}]
    }
  }
  set strays 0
  foreach cell $cells {
    set box [$cell getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x < $west || $x > $east || ($y > $spine_low && $y < $spine_high)} continue
    fail "cell [$cell getName] stands outside the spine and the bays"
    incr strays
    if {$strays > 10} break
  }
  if {$strays == 0} {
    pass "every top cell stands in the spine or a bay"
  }
}

# SCAN CHAINS
# Repair may have buffered the scan enable and the chain nets, so nets are
# followed through buffers and inverters.
proc through_buffers {master} {
  return [regexp {^(BUF|INV|CKINV|HB)} $master]
}

proc source_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[through_buffers $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Scan inputs and output ports that a net reaches, through buffers.
proc scan_loads {net} {
  set flops {}
  set ports {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend flops $inst
      } elseif {[through_buffers $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return [list $flops $ports]
}

if {$stage eq "placed"} {
  set plain 0
  set off_enable 0
  set unchained {}
  set spare_flops 0
  set spare_on_enable 0
  foreach cell $cells {
    set master [[$cell getMaster] getName]
    if {[string match DFF* $master]} {
      incr plain
    }
    if {[string match SDFH* $master] && [string match spare_* [$cell getName]]} {
      incr spare_flops
      if {[source_port [[$cell findITerm SE] getNet]] eq "scan_en"} {
        incr spare_on_enable
      }
    } elseif {[string match SDFH* $master]} {
      dict set unchained [$cell getName] 1
      if {[source_port [[$cell findITerm SE] getNet]] ne "scan_en"} {
        incr off_enable
      }
    }
  }
  if {$plain > 0} {
    fail "$plain flops have no scan"
  }
  if {$off_enable > 0} {
    fail "$off_enable scan flops have SE off scan_en"
  } else {
    pass "every scan flop has SE on scan_en"
  }
  if {$spare_on_enable > 0} {
    fail "$spare_on_enable of $spare_flops spare flops have SE on scan_en"
  } elseif {$spare_flops > 0} {
    pass "$spare_flops spare flops stay off scan_en"
  }

  foreach entry $scan_chains {
    lassign $entry clock first count
    for {set chain $first} {$chain < $first + $count} {incr chain} {
      set net [[$block findBTerm scan_in\[$chain\]] getNet]
      set length 0
      set clocks {}
      set last ""
      set ends {}
      while {$net ne "NULL"} {
        lassign [scan_loads $net] next ends
        if {[llength $next] != 1} break
        set flop [lindex $next 0]
        if {![dict exists $unchained [$flop getName]]} {
          fail "chain $chain passes [$flop getName] twice"
          break
        }
        dict unset unchained [$flop getName]
        incr length
        dict set clocks [source_port [[$flop findITerm CLK] getNet]] 1
        set last $flop
        set net [[$flop findITerm QN] getNet]
      }
      if {$last eq "" || "scan_out\[$chain\]" ni $ends} {
        fail "chain $chain does not end at scan_out\[$chain\] ($length flops)"
        continue
      }
      set before $failures
      if {[dict keys $clocks] ne [list $clock]} {
        fail "chain $chain mixes clocks [dict keys $clocks]"
      }
      if {$length > $max_chain_length} {
        fail "chain $chain holds $length flops, over $max_chain_length"
      }
      foreach pattern $sync_first_stage {
        if {[string match $pattern [$last getName]]} {
          fail "chain $chain ends on synchronizer stage [$last getName]"
        }
      }
      if {$failures == $before} {
        pass "chain $chain on $clock: $length flops"
      }
    }
  }
  if {[dict size $unchained] > 0} {
    fail "[dict size $unchained] scan flops are on no chain, first [lindex [dict keys $unchained] 0]"
  }
}

if {$failures > 0} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
exit 0
