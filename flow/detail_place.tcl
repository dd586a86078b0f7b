set stage_input 5_scan_stitch
source flow/load.tcl
source flow/port_buffers.tcl
free_test_inputs
isolate_ports [ord::get_db_block] $clock_ports

# REPAIR
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
repair_design_with_test_nets
puts [format "after design repair: worst slack %.1f ps, total %.1f ps" \
  [sta::worst_slack -max] [sta::total_negative_slack -max]]

# Design repair buffers the long hauls for slew alone, with small buffers, so
# timing repair then sizes and buffers them for the clock. It runs only on a
# miss, because on a level that meets it still trades cells for faster ones.
if {[sta::worst_slack -max] < 0} {
  repair_timing -setup
}

# DETAILED PLACEMENT
# At the top, legalization moves the buffers that repair put over the
# partitions by up to 100 um into the rows, so timing is repaired once more
# on the legal placement.
detailed_placement
estimate_parasitics -placement
puts [format "after legalization: worst slack %.1f ps" [sta::worst_slack -max]]
if {[sta::worst_slack -max] < 0} {
  repair_timing -setup
  detailed_placement
  estimate_parasitics -placement
}
global_connect
check_placement
check_ports_isolated [ord::get_db_block] $clock_ports

# REPORTS
set reports $build/reports
file mkdir $reports
report_design_area
report_worst_slack -max -digits 1
puts [format "setup at placement: worst slack %.1f ps against a target of %.0f ps" [sta::worst_slack -max] $placement_slack_target]
report_tns -max -digits 1
report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} \
  -digits 1 > $reports/place_setup.rpt
report_checks -path_delay max -format end -group_path_count 200 -digits 1 > $reports/place_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

set counts {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor
  dict incr counts $flavor
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
dict for {flavor count} $counts {
  puts [format "threshold %s: %d cells (%.1f%%)" $flavor $count [expr {100.0 * $count / $cells}]]
}

hook detail_place
write_def $build/6_place.def
write_verilog $build/6_place.v
