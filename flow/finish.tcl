set stage_input 8_route
set clock_tree_built 1
source flow/corners.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# THRESHOLD RECOVERY
# Repair leaves SLVT and LVT cells on paths with setup slack to spare. Each
# goes one flavour up, SLVT to LVT and then LVT to RVT, the cell with most
# slack first, where the paths through it keep recovery_margin on the routed
# extraction. The flavours share their footprint, pins and wiring, and the
# deck holds their implants only to not overlapping, so no wire or decap
# moves.
foreach corner $timing_corners {
  read_spef -corner $corner $build/8_route.spef
}

# A swap also moves the input load, so the drivers of the cell's inputs
# are timed again with its outputs, and none may fall below the margin or
# below where it stood. A slower flop needs a longer hold, so hold at the
# cell's inputs keeps the hold margin of repair, or where it stood.
proc swap_slacks {name} {
  set cell [get_cells $name]
  set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
  set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
  set drivers $outputs
  foreach input $inputs {
    foreach net [get_nets -quiet -of_objects $input] {
      lappend drivers {*}[get_pins -quiet -of_objects $net -filter "direction == output"]
    }
  }
  set setup 1e9
  foreach pin $drivers {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack]} {
      set setup [expr {min($setup, $slack)}]
    }
  }
  set hold 1e9
  foreach pin $inputs {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack]} {
      set hold [expr {min($hold, $slack)}]
    }
  }
  return [list $setup $hold]
}

proc output_slack {name} {
  set worst 1e9
  foreach pin [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

# Cells on port paths keep their flavour, because the level above times
# those paths through the view's arcs and its own share of the period. The
# clock's buffers and gates keep theirs, behind the gates too. Names are
# compared without the escapes that the database keeps before brackets.
set fixed_cells {}
foreach cell [concat [get_fanin -to [all_outputs] -flat -only_cells] \
    [get_fanout -from [all_inputs -no_clocks] -flat -only_cells]] {
  dict set fixed_cells [string map {\\ {}} [get_full_name $cell]] 1
}
set nets [lmap port $clock_ports {[$block findBTerm $port] getNet}]
set clock_cells {}
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set name [string map {\\ {}} [$inst getName]]
      if {[$iterm isOutputSignal] || [dict exists $clock_cells $name]} continue
      if {![regexp {^(BUF|INV|HB|ICG)} [[$inst getMaster] getName]]} continue
      dict set clock_cells $name 1
      dict set fixed_cells $name 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
  }
  set nets $next
}

puts "threshold recovery: [dict size $fixed_cells] cells on port paths and clocks keep their flavour"

proc recover_flavor {block from to margin} {
  global fixed_cells
  set candidates {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![string match *_ASAP7_75t_$from [$master getName]] || [$inst isDoNotTouch]} continue
    if {![dict exists $fixed_cells [string map {\\ {}} [$inst getName]]]} {
      lappend candidates [list [$inst getName] [output_slack [$inst getName]] [$master getName]]
    }
  }
  set swapped 0
  set kept 0
  set changed {}
  foreach entry [lsort -real -decreasing -index 1 $candidates] {
    lassign $entry name slack master
    if {$slack < $margin} break
    set cell [get_cells $name]
    lassign [swap_slacks $name] setup hold
    set setup_floor [expr {min($margin, $setup)}]
    set hold_floor [expr {min($::hold_margin, $hold)}]
    replace_cell $cell [get_lib_cells */[string range $master 0 end-[string length $from]]$to]
    lassign [swap_slacks $name] setup hold
    if {$setup < $setup_floor || $hold < $hold_floor} {
      replace_cell $cell [get_lib_cells */$master]
      incr kept
    } else {
      incr swapped
      dict set changed $name $master
    }
  }
  puts [format "threshold recovery: %d of %d %s cells to %s, %d kept for the margin" \
    $swapped [llength $candidates] $from $to $kept]
  return $changed
}

# Case analysis on a test input holds its nets constant, so the timer gives
# them no slew. Sign-off checks slew and capacitance on every net, so the
# electrical checks here lift it from the level's test inputs.
proc electrical_violators {corner} {
  set held [expr {[info exists ::held_test_inputs] ? $::held_test_inputs : {}}]
  set free [expr {[info exists ::free_test_inputs] ? $::free_test_inputs : {}}]
  set inputs [concat [dict keys $held] $free]
  set values {}
  foreach port $inputs {
    set pin [get_ports $port]
    lappend values [expr {[dict exists $held $port] ? [dict get $held $port] : 0}]
    unset_case_analysis $pin
  }
  with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -max_fanout -violators -corner $corner
  }
  foreach port $inputs value $values {
    set_case_analysis $value [get_ports $port]
  }
  return $text
}

# A slower flavour can take a weak driver past its slew or capacitance
# limit, so the driver of each pin over a limit goes back, until none is.
proc restore_limits {changed} {
  for {set round 0} {$round < 5} {incr round} {
    set restored 0
    foreach corner $::timing_corners {
      set text [electrical_violators $corner]
      foreach line [split $text \n] {
        if {![regexp {^(\S+)/\S+\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} continue
        if {![dict exists $changed $name]} {
          set name [string map {\\ {}} $name]
        }
        if {[dict exists $changed $name]} {
          replace_cell [get_cells $name] [get_lib_cells */[dict get $changed $name]]
          dict unset changed $name
          incr restored
        }
      }
    }
    puts "threshold recovery: $restored cells restored for slew and capacitance limits"
    if {!$restored} {
      return
    }
  }
}

puts [format "before threshold recovery: setup %.1f ps at SS, hold %.1f ps at SS and %.1f ps at FF" \
  [sta::worst_slack -max -corner SS] [sta::worst_slack -min -corner SS] [sta::worst_slack -min -corner FF]]
set changed [recover_flavor $block SL L $recovery_margin]
restore_limits [dict merge [recover_flavor $block L R $recovery_margin] $changed]
puts [format "after threshold recovery: setup %.1f ps at SS, hold %.1f ps at SS and %.1f ps at FF" \
  [sta::worst_slack -max -corner SS] [sta::worst_slack -min -corner SS] [sta::worst_slack -min -corner FF]]

# FILL
# Decap went in before detailed routing, so fillers take only the gaps
# narrower than the smallest decap. Each threshold flavour has its own
# implant, so each gets its own fillers.
set fillers {}
foreach flavor {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
global_connect
check_placement

# FINAL CHECKS
set markers $reports/final_drc.rpt
hook route_rules
drt::check_drc -output_file $markers
set fill_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fillers} {
    incr fill_count
  }
}
puts "fill: $fill_count filler cells"
hook finish

# LAYOUT AND NETLIST
write_def $build/9_final.def
write_verilog $build/9_final.v

# PARASITICS
# ASAP7 has one set of extraction rules, so each corner's SPEF holds the same
# extraction. Each is read for its own corner.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner $timing_corners {
  write_spef $build/9_final_$corner.spef
  read_spef -corner $corner $build/9_final_$corner.spef
}

# REPORTS
foreach corner $timing_corners {
  puts [format "final at %s: setup %.1f ps, hold %.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}
report_design_area
report_checks -path_delay max -corner SS -group_path_count 10 -fields {fanout capacitance slew} \
  -digits 1 > $reports/final_setup.rpt
report_checks -path_delay min -corner FF -group_path_count 10 -fields {fanout capacitance slew} \
  -digits 1 > $reports/final_hold.rpt
set electrical $reports/final_electrical.rpt
file delete $electrical
set stream [open $electrical w]
foreach corner $timing_corners {
  puts -nonewline $stream [electrical_violators $corner]
}
close $stream
