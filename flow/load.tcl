set design $::env(DESIGN)
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]
file mkdir $build
source flow/$design.vars.tcl

# Hardened blocks are read from their own build folders.
proc block_view {name} {
  set folder [expr {[info exists ::env(BLOCK_DIR)] ? $::env(BLOCK_DIR) : "build/$name"}]
  return $folder/$name
}

proc hook {stage} {
  set script tools/hooks/$stage.tcl
  if {[file exists $script]} {
    uplevel #0 [list source $script]
  }
}

# TECHNOLOGY AND CELLS
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach master $kit_macros {
  read_lef $platform/lef/$master.lef
}
foreach block $hard_blocks {
  read_lef [block_view $block].lef
}

# LIBERTY
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
foreach flavor {RVT LVT SLVT} {
  foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_${stamp}.lib*]
  }
}

# The memories have a typical view only, which serves every corner.
foreach master $kit_macros {
  read_liberty $platform/lib/NLDM/$master.lib
}
foreach block $hard_blocks {
  read_liberty [block_view $block]_$corner.lib
}

hook libraries

# DESIGN
if {$stage_input eq "netlist"} {
  read_verilog $::env(NETLIST)
  link_design $design
} else {
  read_def $build/$stage_input.def
}
read_sdc $::env(SDC)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
source $platform/setRC.tcl

# Clock nets will be routed on M5, far below the kit's estimate of 51 ohm/um.
set_wire_rc -clock -layer M5
if {[info exists signal_rc_layers]} {
  set_wire_rc -signal -layers $signal_rc_layers
}
set_dont_use $dont_use

# SPARES
# Spare cells and their tie nets stay out of repair, resizing and buffer
# removal. The tree builder stops on a flop or clock gate that is marked so,
# and those spares are fixed in place and reach no timed path anyway.
set spare_cells {}
foreach cell [get_cells -quiet spare_*] {
  if {![regexp {^(SDFH|ICG)} [get_property $cell ref_name]]} {
    lappend spare_cells $cell
  }
}
if {[llength $spare_cells]} {
  set_dont_touch $spare_cells
  set_dont_touch [get_nets -quiet spare_*]
}
hook load
