set stage_input 4_global_place
source flow/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK OF EACH FLOP
# The clock pin is traced back through buffers, inverters and clock gates to
# the port that drives it.
proc clock_port {net} {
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
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[string match spare_* [$inst getName]]} continue
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {$clock eq ""} {
    error "scan flop [$inst getName] has no clock port"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $clock [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# CHAINS BY LOCATION
# Each clock's flops are cut into vertical stripes of equal count, one a
# chain. A chain climbs the west half of its stripe and comes down the east
# half, in bands of a few um that turn at each end, so that it starts and
# ends near the spine-side edge where its ports are.
set band 5.0
set chains {}
foreach entry $scan_chains {
  lassign $entry clock first count
  if {![dict exists $flops $clock]} {
    error "no scan flop is clocked by $clock"
  }
  set members [lsort -real -index 1 [dict get $flops $clock]]
  set total [llength $members]
  dict unset flops $clock

  # Stripes go to the chains in the order of their scan outputs along the
  # edge, so that each chain ends near its own port.
  set ports {}
  for {set chain $first} {$chain < $first + $count} {incr chain} {
    set box [[lindex [[$block findBTerm scan_out\[$chain\]] getBPins] 0] getBBox]
    lappend ports [list $chain [$box xMin]]
  }
  set order [lmap port [lsort -integer -index 1 $ports] {lindex $port 0}]

  for {set stripe_index 0} {$stripe_index < $count} {incr stripe_index} {
    set chain [lindex $order $stripe_index]
    set start [expr {$total * $stripe_index / $count}]
    set end [expr {$total * ($stripe_index + 1) / $count - 1}]
    set stripe [lrange $members $start $end]
    set middle [lindex $stripe [expr {[llength $stripe] / 2}] 1]
    set up {}
    set down {}
    foreach flop $stripe {
      lassign $flop inst x y
      set row [expr {int($y / $band)}]
      if {$x < $middle} {
        lappend up [list $inst [expr {$row % 2 ? -$x : $x}] $row]
      } else {
        lappend down [list $inst [expr {$row % 2 ? $x : -$x}] [expr {-$row}]]
      }
    }
    set ordered {}
    foreach half [list $up $down] {
      foreach flop [lsort -integer -index 2 [lsort -real -index 1 $half]] {
        lappend ordered [lindex $flop 0]
      }
    }
    dict set chains $chain [list $clock $ordered]
  }
}
if {[dict size $flops] > 0} {
  error "scan flops on clocks without chains: [dict keys $flops]"
}

# STITCH
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$inst getName]_scan]
    $iterm connect $net
  }
  return $net
}

proc remove_unloaded {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} return
  set driver ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} return
    set driver [$iterm getInst]
  }
  if {$driver eq "" || ![regexp {^(TIE|BUF|INV)} [[$driver getMaster] getName]]} return
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_unloaded $input
  }
}

set report [open $build/scan_chains.rpt w]
dict for {chain entry} $chains {
  lassign $entry clock ordered
  set length [llength $ordered]

  # A chain never ends on the first stage of a synchronizer, so the last
  # other flop of the chain moves to its end.
  for {set index [expr {$length - 1}]} {$index >= 0} {incr index -1} {
    set name [[lindex $ordered $index] getName]
    set first_stage 0
    foreach pattern $sync_first_stage {
      if {[string match $pattern $name]} {
        set first_stage 1
      }
    }
    if {!$first_stage} break
  }
  if {$index < 0} {
    error "chain $chain holds only synchronizer first stages"
  }
  set ordered [concat [lreplace $ordered $index $index] [list [lindex $ordered $index]]]

  set net [port_net $block scan_in\[$chain\]]
  foreach inst $ordered {
    set input [$inst findITerm SI]
    $input disconnect
    $input connect $net
    set net [output_net $block $inst]
  }

  # The scan output was tied low until now, so its tie cell and buffer go.
  set out [$block findBTerm scan_out\[$chain\]]
  set old [$out getNet]
  $out disconnect
  $out connect $net
  remove_unloaded $old

  puts $report [format "chain %d clock %s flops %d first %s last %s" \
    $chain $clock $length [[lindex $ordered 0] getName] [[lindex $ordered end] getName]]
  if {$length > $max_chain_length} {
    puts "WARNING: scan chain $chain holds $length flops, over $max_chain_length"
  }
}
close $report

# SCAN ENABLE TREE
# Global placement buffers scan_en as a chain, which at the top ran 21
# buffers deep, took 1.9 ns at SS and broke the slew limit. Where the
# level's settings give scan_enable_tree, that chain is taken out and the
# enable is built again by place. The pins are cut into groups by halves
# along the longer side, and each group gets a buffer at the member nearest
# its centre. The buffers are grouped the same way, with twice the span at
# each level, until one buffer is left, which the port drives.
proc enable_groups {items limit span} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= $limit && $width + $height <= $span} {
    return [list $items]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [enable_groups [lrange $sorted 0 $half-1] $limit $span] \
    [enable_groups [lrange $sorted $half end] $limit $span]]
}

proc enable_buffer {block master name members} {
  set count [llength $members]
  set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / $count}]
  set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / $count}]
  set place [lindex [lsort -real -index 0 [lmap member $members {
    list [expr {abs([lindex $member 1] - $x) + abs([lindex $member 2] - $y)}] {*}[lrange $member 1 2]
  }]] 0]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [lindex $place 1] [lindex $place 2]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_output]
  [$buffer findITerm Y] connect $net
  foreach member $members {
    [lindex $member 0] connect $net
  }
  lassign [[$buffer findITerm A] getAvgXY] found pin_x pin_y
  return [list [$buffer findITerm A] $pin_x $pin_y]
}

if {[info exists scan_enable_tree]} {
  set db [ord::get_db]
  set enable [[$block findBTerm scan_en] getNet]
  set chain {}
  set pins {}
  set nets [list $enable]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
          lappend chain $inst
          lappend next [[$inst findITerm Y] getNet]
        } else {
          lassign [$iterm getAvgXY] found x y
          lappend pins [list $iterm $x $y]
        }
      }
    }
    set nets $next
  }
  foreach member $pins {
    [lindex $member 0] disconnect
  }
  foreach inst $chain {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }

  set limit [dict get $scan_enable_tree leaf_loads]
  set span [expr {[dict get $scan_enable_tree leaf_span] * $dbu}]
  set master [$db findMaster [dict get $scan_enable_tree leaf_buffer]]
  set items $pins
  set level 0
  while {$level == 0 || [llength $items] > 1} {
    incr level
    set index 0
    set buffers {}
    foreach group [enable_groups $items $limit $span] {
      lappend buffers [enable_buffer $block $master scan_enable_${level}_$index $group]
      incr index
    }
    puts "scan enable: level $level, [llength $buffers] buffers for [llength $items] loads"
    set items $buffers
    set limit [dict get $scan_enable_tree fanout]
    set span [expr {2 * $span}]
    set master [$db findMaster [dict get $scan_enable_tree buffer]]
  }
  [lindex $items 0 0] connect $enable
  puts "scan enable: [llength $chain] placement buffers replaced by a tree of $level levels over [llength $pins] pins"
}

# PORT BUFFERS
# The chains are the last to join port nets, so each port gets its buffer
# here and keeps it to the end.
source flow/port_buffers.tcl
isolate_ports $block $clock_ports

hook scan_stitch
write_def $build/5_scan_stitch.def
