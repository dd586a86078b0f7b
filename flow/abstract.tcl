# The view writer would count the clock port's driver into every arc, so the
# constraints are read without their driving cells.
set sdc_no_drivers 1
set stage_input [expr {[info exists ::env(ABSTRACT_INPUT)] ? $::env(ABSTRACT_INPUT) : "6_place"}]
source flow/load.tcl

# TIMING VIEW
# One corner a session, because with several loaded every view takes the
# slow corner's clock-to-output.
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
write_timing_model -library_name ${design}_$corner -cell_name $design $build/${design}_$corner.lib

# LAYOUT VIEW
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/$design.lef
}
hook abstract
