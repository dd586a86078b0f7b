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
# extraction. The flavours share their
# footprint, pins and wiring, and the deck holds their implants only to
# not overlapping, so no wire or decap moves.
foreach corner $timing_corners {
  read_spef -corner $corner $build/8_route.spef
}

# A swap also moves the input load, so the drivers of the cell's inputs
# are timed again with its outputs, and none may fall below the margin or
# below where it stood.
proc output_slack {name {drivers 0}} {
  set cell [get_cells $name]
  set pins [get_pins -quiet -of_objects $cell -filter "direction == output"]
  if {$drivers} {
    foreach input [get_pins -quiet -of_objects $cell -filter "direction == input"] {
      foreach net [get_nets -quiet -of_objects $input] {
        lappend pins {*}[get_pins -quiet -of_objects $net -filter "direction == output"]
      }
    }
  }
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

proc recover_flavor {block from to margin} {
  set candidates {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![string match *_ASAP7_75t_$from [$master getName]] || [$inst isDoNotTouch]} continue
    set clocked 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clocked 1
      }
    }
    if {!$clocked} {
      lappend candidates [list [$inst getName] [output_slack [$inst getName]] [$master getName]]
    }
  }
  set swapped 0
  set kept 0
  foreach entry [lsort -real -decreasing -index 1 $candidates] {
    lassign $entry name slack master
    if {$slack < $margin} break
    set cell [get_cells $name]
    set floor [expr {min($margin, [output_slack $name 1])}]
    replace_cell $cell [get_lib_cells */[string range $master 0 end-[string length $from]]$to]
    if {[output_slack $name 1] < $floor} {
      replace_cell $cell [get_lib_cells */$master]
      incr kept
    } else {
      incr swapped
    }
  }
  puts [format "threshold recovery: %d of %d %s cells to %s, %d kept for the margin" \
    $swapped [llength $candidates] $from $to $kept]
}

puts [format "before threshold recovery: setup %.1f ps at SS, hold %.1f ps at FF" \
  [sta::worst_slack -max -corner SS] [sta::worst_slack -min -corner FF]]
recover_flavor $block SL L $recovery_margin
recover_flavor $block L R $recovery_margin
puts [format "after threshold recovery: setup %.1f ps at SS, hold %.1f ps at FF" \
  [sta::worst_slack -max -corner SS] [sta::worst_slack -min -corner FF]]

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
foreach corner $timing_corners {
  report_check_types -max_slew -max_capacitance -max_fanout -violators -corner $corner >> $electrical
}
