set stage_input 7_cts
set clock_tree_built 1
source flow/corners.tcl
source flow/port_buffers.tcl
free_test_inputs
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
isolate_ports $block $clock_ports
set reports $build/reports
file mkdir $reports

# GLOBAL ROUTE
# The router stops on any overflow that its congestion rounds leave.
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
puts [format "global route: setup %.1f ps at SS, hold %.1f ps at SS, %.1f ps at FF" \
  [sta::worst_slack -max -corner SS] [sta::worst_slack -min -corner SS] [sta::worst_slack -min -corner FF]]

# REPAIR ON GLOBAL ROUTES
# Sign-off extraction read slews up to 1.3 ps above the limit on nets that
# the router's own extraction put just under it, so slew keeps 3% in hand
# unless the level's settings give slew_margin.
set slew_margin [expr {[info exists slew_margin] ? $slew_margin : 3}]
repair_design_with_test_nets -slew_margin $slew_margin
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
check_ports_isolated $block $clock_ports
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
if {[sta::worst_slack -max -corner SS] < $setup_margin || [worst_corner_slack -min] < 0} {
  repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
  check_ports_isolated $block $clock_ports
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}
puts [format "after global route repair: setup %.1f ps at SS, hold %.1f ps at SS, %.1f ps at FF" \
  [sta::worst_slack -max -corner SS] [sta::worst_slack -min -corner SS] [sta::worst_slack -min -corner FF]]
report_checks -path_delay max -corner SS -group_path_count 10 -fields {fanout capacitance slew} \
  -digits 1 > $reports/global_route_setup.rpt

# A miss of more than 5% of the period is not for detailed routing to close,
# so the stage stops here for the paths and the congestion to be read.
if {[sta::worst_slack -max -corner SS] < -50} {
  error "global route: setup misses by [format %.1f [sta::worst_slack -max -corner SS]] ps"
}

# DECOUPLING CAPACITANCE
source flow/decap.tcl

# DETAILED ROUTE
set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer [lindex [split $signal_layers -] 1]
hook route_rules
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1

# KNOTS
# The router can leave a knot where a wire meets a macro pin between the
# macro's obstruction and a rail. The signal nets of each marker lose their
# wires and are routed again from new guides, once.
set knotted {}
set markers [open $reports/route_drc.rpt]
foreach {-> name} [regexp -all -inline {net:(\S+)} [read $markers]] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $knotted} {
    lappend knotted $net
  }
}
close $markers
if {[llength $knotted]} {
  puts "route: [llength $knotted] nets in the router's markers are routed again: [lmap net $knotted {$net getName}]"
  global_route -start_incremental
  foreach net $knotted {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1
}
global_connect
write_def $build/8_route.def

# EXTRACTION
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/8_route.spef
foreach corner $timing_corners {
  read_spef -corner $corner $build/8_route.spef
}

# REPORTS
foreach corner $timing_corners {
  puts [format "routed at %s: setup %.1f ps, hold %.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}
puts [format "total negative slack at SS: %.1f ps" [sta::total_negative_slack -max -corner SS]]
report_clock_skew -corner SS -digits 1
report_clock_skew -hold -corner FF -digits 1
report_checks -path_delay max -corner SS -group_path_count 10 -fields {fanout capacitance slew} \
  -digits 1 > $reports/route_setup.rpt
report_checks -path_delay min -corner SS -group_path_count 10 -fields {fanout capacitance slew} \
  -digits 1 > $reports/route_hold_SS.rpt
report_checks -path_delay min -corner FF -group_path_count 10 -fields {fanout capacitance slew} \
  -digits 1 > $reports/route_hold_FF.rpt
set electrical $reports/route_electrical.rpt
file delete $electrical
foreach corner $timing_corners {
  report_check_types -max_slew -max_capacitance -max_fanout -violators -corner $corner >> $electrical
}

hook route
