# DECOUPLING CAPACITANCE
# Decap cells go into the free sites of the globally routed placement, first
# within decap_reach of the clock tree's buffers and gates, the pipeline
# cells that decap_priority names and the macros' pin rows, then into every
# other gap of at least the smallest decap's width. Their obstructions lie
# on M1 only, below the router's lowest layer, so they take no track. Each
# takes the threshold flavour of the cell to its west, so that implants run
# on unbroken.
set decap_block [ord::get_db_block]
set decap_db [ord::get_db]
set decap_dbu [$decap_block getDbUnitsPerMicron]
set decap_reach_dbu [expr {round($decap_reach * $decap_dbu)}]
set decap_site [[[lindex [$decap_block getRows] 0] getSite] getWidth]

set decap_masters {}
foreach flavor {R L SL} {
  set masters {}
  foreach size {10 6 4 2 1} {
    set master [$decap_db findMaster DECAPx${size}_ASAP7_75t_$flavor]
    lappend masters [list [expr {[$master getWidth] / $decap_site}] $master]
  }
  dict set decap_masters $flavor $masters
}
set decap_least [lindex [lindex [dict get $decap_masters R] end] 0]

# OCCUPIED SPANS
set row_height [[[lindex [$decap_block getRows] 0] getSite] getHeight]
set occupied {}
set priority {}
proc mark_priority {box grow} {
  global priority row_height
  set low [expr {[$box yMin] - $grow}]
  set high [expr {[$box yMax] + $grow}]
  for {set y [expr {$low - $low % $row_height}]} {$y < $high} {incr y $row_height} {
    dict lappend priority $y [list [expr {[$box xMin] - $grow}] [expr {[$box xMax] + $grow}]]
  }
}

proc named_priority {name} {
  global decap_priority
  foreach pattern $decap_priority {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

foreach inst [$decap_block getInsts] {
  if {![$inst isPlaced]} continue
  set master [$inst getMaster]
  set box [$inst getBBox]
  set flavor R
  regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor
  for {set y [expr {[$box yMin] - [$box yMin] % $row_height}]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend occupied $y [list [$box xMin] [$box xMax] $flavor]
  }
  if {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
      mark_priority [$iterm getBBox] $decap_reach_dbu
    }
    continue
  }
  set clocked [string match ICG* [$master getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set clocked 1
    }
  }
  if {$clocked || [named_priority [$inst getName]]} {
    mark_priority $box $decap_reach_dbu
  }
}

# GAPS
# Each row's free spans, with the flavour of the cell to their west.
set gaps {}
set free_sites 0
foreach row [$decap_block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set spans [expr {[dict exists $occupied $y] ? [lsort -integer -index 0 [dict get $occupied $y]] : {}}]
  set x [$box xMin]
  set flavor R
  foreach span [concat $spans [list [list [$box xMax] [$box xMax] R]]] {
    lassign $span low high span_flavor
    if {$low > $x && $x < [$box xMax]} {
      set end [expr {min($low, [$box xMax])}]
      lappend gaps [list $row $x $end $flavor]
      incr free_sites [expr {($end - $x) / $decap_site}]
    }
    if {$high > $x} {
      set x $high
      set flavor $span_flavor
    }
  }
}

proc near_priority {y low high} {
  global priority
  if {![dict exists $priority $y]} {
    return 0
  }
  foreach span [dict get $priority $y] {
    if {$low < [lindex $span 1] && $high > [lindex $span 0]} {
      return 1
    }
  }
  return 0
}

# PLACEMENT
proc fill_gap {row low high flavor prefix} {
  global decap_block decap_masters decap_site decap_count decap_sites
  set x $low
  foreach entry [dict get $decap_masters $flavor] {
    lassign $entry sites master
    while {$x + $sites * $decap_site <= $high} {
      set inst [odb::dbInst_create $decap_block $master ${prefix}_[incr decap_count]]
      $inst setOrient [$row getOrient]
      $inst setLocation $x [[$row getBBox] yMin]
      $inst setPlacementStatus PLACED
      incr x [expr {$sites * $decap_site}]
      incr decap_sites $sites
    }
  }
}

set decap_count 0
set decap_sites 0
set later {}
foreach gap $gaps {
  lassign $gap row low high flavor
  if {($high - $low) / $decap_site < $decap_least} continue
  if {[near_priority [[$row getBBox] yMin] $low $high]} {
    fill_gap $row $low $high $flavor decap
  } else {
    lappend later $gap
  }
}
set first_count $decap_count
set first_sites $decap_sites
foreach gap $later {
  lassign $gap row low high flavor
  fill_gap $row $low $high $flavor decap
}
global_connect

set site_area [expr {double($decap_site) * $row_height / $decap_dbu / $decap_dbu}]
puts [format "decap: %d cells, %.1f um2, %.1f%% of %d free sites" $decap_count \
  [expr {$decap_sites * $site_area}] [expr {100.0 * $decap_sites / max($free_sites, 1)}] $free_sites]
puts [format "decap: %d cells, %.1f um2 beside the tree, pipelines and macro pins" $first_count \
  [expr {$first_sites * $site_area}]]
