set stage_input 6_place
source flow/corners.tcl
source flow/port_buffers.tcl
free_test_inputs

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

isolate_ports $block $clock_ports

# MACRO CLOCK PINS
# The tree builder would put the memories on a macro tree of their own, which
# clocks them well ahead of the flops and costs hold buffers at every input.
# Their clock pins, or the clock gates that drive only memory clock pins, come
# off the clock net here and go onto the register tree once it is built.
# Partition clock pins stay on the net, so that the tree is balanced against
# the insertion delay in the partitions' timing views.
proc macro_gate_loads {inst kit_macros} {
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[[$iterm getInst] getMaster] getName] ni $kit_macros} {
      return {}
    }
    lappend loads $iterm
  }
  return $loads
}

set clock_net [$block findNet $clock_port]
set macro_clocks {}
set macro_pins {}
foreach iterm [$clock_net getITerms] {
  set master [[[$iterm getInst] getMaster] getName]
  if {$master in $kit_macros} {
    lappend macro_clocks $iterm
    lappend macro_pins $iterm
  } elseif {[string match ICG* $master]} {
    set loads [macro_gate_loads [$iterm getInst] $kit_macros]
    if {[llength $loads]} {
      lappend macro_clocks $iterm
      lappend macro_pins {*}$loads
    }
  }
}
foreach iterm $macro_clocks {
  $iterm disconnect
}
puts "clock tree: [llength $macro_clocks] macro clock pins and gates taken off $clock_port"

# CLOCK TREE
# LVT buffers keep the insertion delay, and with it the derated share of the
# tree, low. The skew bound stops the builder from spending skew on paths.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set spacing [expr {[info exists clock_buffer_distance] ? [list -distance_between_buffers $clock_buffer_distance] : {}}]
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list $clock_buffers \
  -max_skew 30 -max_slew 60 {*}$spacing

# LEAF REACH
# The builder can leave a leaf buffer far from the registers it drives, and
# the long leaf wire then takes their slew past sign-off's limit. Where the
# level gives clock_leaf_reach, a leaf buffer farther than that from the
# middle of its loads moves to that middle, and the legalization after
# repair makes it legal. The wire it leaves is driven for one load. A leaf
# that drives a partition's clock pin stays, because that pin's arrival is
# set below.
if {[info exists clock_leaf_reach]} {
  foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    set xs {}
    set ys {}
    set partition 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set partition 1
      }
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    if {![llength $xs] || $partition} continue
    set middle_x [expr {round(double([tcl::mathop::+ {*}$xs]) / [llength $xs])}]
    set middle_y [expr {round(double([tcl::mathop::+ {*}$ys]) / [llength $ys])}]
    lassign [$inst getLocation] x y
    set distance [expr {double(abs($middle_x - $x) + abs($middle_y - $y)) / $dbu}]
    if {$distance > $clock_leaf_reach} {
      $inst setLocation $middle_x $middle_y
      puts [format "clock tree: %s moved %.1f um to the middle of its %d loads" \
        [$inst getName] $distance [llength $xs]]
    }
  }
}

# Each macro clock pin is driven from the nearest net that feeds leaf
# buffers of the ungated tree, through a buffer of its own, so that the
# macros are clocked from the register tree one stage after its leaf nets.
proc ungated_clock {net port} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set feeder_nets {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      set feeder [[$inst findITerm A] getNet]
      if {[ungated_clock $feeder $clock_port]} {
        dict set feeder_nets [$feeder getName] $feeder
      }
      break
    }
  }
}
if {[llength $macro_clocks] && ![dict size $feeder_nets]} {
  error "clock tree: no net of the ungated tree feeds a leaf buffer"
}

# The memory clock pins load 25 fF each at the end of a pin channel without
# rows, up to 33 um from the nearest site. A buffer shared by the two pins of
# a register file left 133 ps of slew at them.
proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A clock gate in front of a memory goes to the memory's clock pin, so that
# the gate drives the pin's buffer, and the strong buffer the long wire.
# Placed by its enable logic, a gate had driven 40 um of wire and left the
# value memories 130 ps behind the flops.
set gate_pins {}
foreach iterm $macro_clocks {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set load [lindex [macro_gate_loads $inst $kit_macros] 0]
    lassign [pin_center $load] load_x load_y
    $inst setLocation $load_x $load_y
    dict set gate_pins [$inst getName] [[$load getInst] getName]/[[$load getMTerm] getName]
  }
}

foreach iterm $macro_clocks {
  lassign [pin_center $iterm] pin_x pin_y
  set best ""
  dict for {feeder_name net} $feeder_nets {
    foreach sink [$net getITerms] {
      lassign [[$sink getInst] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $net $distance]
      }
    }
  }
  set net [lindex $best 0]
  $iterm connect $net
  puts [format "clock tree: %s/%s clocked from %s, %.1f um from the nearest sink" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName] [expr {double([lindex $best 1]) / $dbu}]]
}

set macro_buffer BUFx16f_ASAP7_75t_L
foreach iterm $macro_pins {
  set name [[$iterm getInst] getName]
  set pin [[$iterm getMTerm] getName]
  lassign [pin_center $iterm] pin_x pin_y
  set location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]]
  insert_buffer -buffer_cell $macro_buffer -load_pins [get_pins $name/$pin] -location $location \
    -buffer_name ${name}_${pin} -net_name ${name}_${pin}
}

# ARRIVALS
# The pin's arrival properties give the latest and earliest over all
# corners, which would mix SS and FF, so the arrival is read from the SS
# report.
proc middle_arrival {pin} {
  with_output_to_variable text {report_arrival -scene SS -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clock tree: no rising clk arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc top_flop_mean {block clock} {
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set master [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    lappend arrivals [middle_arrival $pin]
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# A gated memory comes one gate later than the tree's leaves, so each of its
# clock gates climbs the tree one stage at a time, while the memory's clock
# comes more than 25 ps after the flops' mean and a buffer lies above.
set gates [lmap iterm $macro_clocks {
  expr {[string match ICG* [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]}
}]
if {[llength $gates]} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set flop_mean [top_flop_mean $block $clock_port]
}
foreach iterm $gates {
  set gate [$iterm getInst]
  set pin [get_pins [dict get $gate_pins [$gate getName]]]
  for {set step 0} {$step < 3 && [middle_arrival $pin] > $flop_mean + 25.0} {incr step} {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    set parent [[$driver findITerm A] getNet]
    $iterm disconnect
    $iterm connect $parent
    estimate_parasitics -placement
  }
  puts [format "clock tree: %s/CLK on %s, memory clock at %.1f ps against the flops' %.1f ps" \
    [$gate getName] [[$iterm getNet] getName] [middle_arrival $pin] $flop_mean]
}

# PARTITION CLOCK PINS
# The tree builder balances a partition's clock pin against its timing
# view, which gives only the earliest and latest register, a memory among
# them, so the partitions' flops come ahead of the top's. Each partition's
# pin gets a chain of delay buffers until its arrival plus the partition's
# mean latency meets the mean arrival at the top's flops, with arrivals at
# SS midway between early and late, as the port budgets count them. One
# coarse buffer is about 29 ps, against a bound of 30 ps between the
# partitions' flops and the top's port registers, so the buffer next to the
# pin then takes the size and flavour that comes nearest, and a chain that
# overshoots loses its last buffer where that comes nearer.
proc nearest_size {name pin target cells} {
  set best {}
  foreach cell $cells {
    replace_cell [get_cells $name] [get_lib_cells */$cell]
    estimate_parasitics -placement
    set miss [expr {abs($target - [middle_arrival $pin])}]
    if {![llength $best] || $miss < [lindex $best 0]} {
      set best [list $miss $cell]
    }
  }
  replace_cell [get_cells $name] [get_lib_cells */[lindex $best 1]]
  estimate_parasitics -placement
  return $best
}

if {[llength $hard_blocks]} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set top_mean [top_flop_mean $block $clock_port]
  set coarse_buffer BUFx4_ASAP7_75t_L
  set delay_buffers {}
  foreach size {x2 x3 x4 x4f x5 x6f} {
    foreach flavor {R L} {
      lappend delay_buffers BUF${size}_ASAP7_75t_$flavor
    }
  }
  set partitions [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] in $hard_blocks ? [$inst getName] : [continue]}
  }]
  foreach name $partitions {
    set master [[[$block findInst $name] getMaster] getName]
    set file [open [block_view $master]_SS.latency]
    set block_mean [string trim [read $file]]
    close $file
    set pin [get_pins $name/$clock_port]
    # A pin that already comes late gets no buffer, and the line below and
    # the clock report show it.
    set target [expr {$top_mean - $block_mean}]
    set start [middle_arrival $pin]
    set chain {}
    set before 0
    while {[llength $chain] < 12 && $target - [middle_arrival $pin] > 0} {
      set before [expr {$target - [middle_arrival $pin]}]
      set buffer [insert_buffer -buffer_cell $coarse_buffer -load_pins $pin \
        -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay]
      lappend chain [get_full_name $buffer]
      estimate_parasitics -placement
    }
    if {[llength $chain]} {
      set miss [lindex [nearest_size [lindex $chain end] $pin $target $delay_buffers] 0]
      if {$miss > $before} {
        remove_buffers [get_cells [lindex $chain end]]
        estimate_parasitics -placement
        set chain [lrange $chain 0 end-1]
        if {[llength $chain]} {
          nearest_size [lindex $chain end] $pin $target $delay_buffers
        }
      }
    }
    set arrival [middle_arrival $pin]
    set masters [lmap buffer $chain {get_property [get_cells $buffer] ref_name}]
    puts [format "clock tree: %s/%s from %.1f to %.1f ps through %s, flops at %.1f ps against %.1f ps at the top" \
      $name $clock_port $start $arrival [expr {[llength $chain] ? [join $masters {, }] : "no added buffer"}] \
      [expr {$arrival + $block_mean}] $top_mean]
  }
  puts [format "clock tree: top flops at %.1f ps once the partition pins are set" [top_flop_mean $block $clock_port]]
}

# PORT BUDGETS
# The budgets count from the mean clock arrival, which the tree has now set.
set clock_tree_built 1
read_sdc $::env(SDC)
free_test_inputs
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts [format "after the tree: setup %.1f ps at SS, hold %.1f ps at SS, %.1f ps at FF" \
  [sta::worst_slack -max -corner SS] [sta::worst_slack -min -corner SS] [sta::worst_slack -min -corner FF]]

# REPAIR
# The hold margin covers the few ps by which hold inside a partition reads
# worse in flat timing of the top.
repair_design_with_test_nets
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
repair_design_with_test_nets
detailed_placement
estimate_parasitics -placement
if {[sta::worst_slack -max -corner SS] < $setup_margin || [worst_corner_slack -min] < 0} {
  repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
  repair_design_with_test_nets
  detailed_placement
  estimate_parasitics -placement
}
global_connect
check_placement

# SCAN ENABLE TREE
set enable [[$block findBTerm scan_en] getNet]
set level 0
set nets [list $enable]
set enable_buffers 0
set widest 0
set flop_pins 0
while {[llength $nets]} {
  incr level
  set next {}
  foreach net $nets {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      incr loads
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        lappend next [[$inst findITerm Y] getNet]
        incr enable_buffers
      } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SE"} {
        incr flop_pins
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  set nets $next
}
puts "scan enable: $enable_buffers buffers in $level levels, widest net $widest loads, $flop_pins enable pins"

# REPORTS
set reports $build/reports
file mkdir $reports
report_design_area
set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor
  dict incr counts $flavor
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
dict for {flavor count} $counts {
  puts [format "threshold %s: %d cells (%.1f%%)" $flavor $count [expr {100.0 * $count / $cells}]]
}
foreach corner $timing_corners {
  puts [format "clock tree at %s: setup %.1f ps, hold %.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}
puts [format "total negative slack at SS: %.1f ps" [sta::total_negative_slack -max -corner SS]]
report_clock_skew -corner SS -digits 1
report_clock_skew -hold -corner FF -digits 1
report_clock_latency -corner SS -digits 1
report_clock_latency -corner FF -digits 1
if {[llength $hard_blocks]} {
  report_clock_latency -corner SS -include_internal_latency -digits 1
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $hard_blocks} {
      report_arrival -scene SS -digits 1 [get_pins [$inst getName]/$clock_port]
    }
  }
}
report_checks -path_delay max -corner SS -group_path_count 10 -fields {fanout capacitance slew} \
  -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -corner FF -group_path_count 10 -fields {fanout capacitance slew} \
  -digits 1 > $reports/cts_hold.rpt
set electrical $reports/cts_electrical.rpt
file delete $electrical
foreach corner $timing_corners {
  report_check_types -max_slew -max_capacitance -max_fanout -violators -corner $corner >> $electrical
}

check_ports_isolated $block $clock_ports
hook cts
write_def $build/7_cts.def
