set stage_input 8_route
set clock_tree_built 1
source flow/corners.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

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
