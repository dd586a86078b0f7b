# The view writer would count the clock port's driver into every arc, so the
# constraints are read without their driving cells.
set sdc_no_drivers 1
set stage_input [expr {[info exists ::env(ABSTRACT_INPUT)] ? $::env(ABSTRACT_INPUT) : "9_final"}]
source flow/load.tcl
set routed [expr {$stage_input ne "6_place"}]

# PARASITICS
# ASAP7 has one set of extraction rules, so the routed partition's SPEF
# serves every corner. With the tree built, the SDC is read again, so the
# port budgets count from the mean clock arrival.
if {$routed} {
  read_spef $build/${stage_input}_SS.spef
  set clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
} else {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  estimate_parasitics -placement
}

# TIMING VIEW
# One corner a session, because with several loaded every view takes the
# slow corner's clock-to-output.
set views [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : $build}]
file mkdir $views
# The view writer's messages are let pass by a hook that no layout stage reads.
source tools/views/abstract.tcl
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

# MINIMUM PERIOD
# No register path passes a port's net, so the view's minimum period is set
# by the worst path from a register to a register or a clock gate's enable,
# which is reported here for each clock.
if {$routed} {
  file mkdir $build/reports
  set ends [concat [all_registers -data_pins] [get_pins -quiet -hierarchical */ENA]]
  report_checks -path_delay max -from [all_registers] -to $ends -group_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 > $build/reports/abstract_${corner}_period.rpt
}

# CLOCK LATENCY
# The timing view gives the clock's insertion delay only as the earliest and
# latest register, memories included. The top balances its tree against the
# mean arrival at the partition's flops, midway between early and late as
# the top's own arrivals and the port budgets count it, so that figure is
# written beside the view.
if {$routed} {
  set block [ord::get_db_block]
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} continue
    lappend arrivals [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set file [open $views/${design}_$corner.latency w]
  puts $file [format %.1f $mean]
  close $file
  puts [format "clock latency: mean midway arrival %.1f ps at %d flops" $mean [llength $arrivals]]
}

# LAYOUT VIEW
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
hook abstract
