set stage_input 3_spares
source flow/load.tcl

# GLOBAL PLACEMENT
set_routing_layers -signal $signal_layers -clock $clock_layers
hook global_place
global_placement -timing_driven -density $place_density

write_def $build/4_global_place.def
