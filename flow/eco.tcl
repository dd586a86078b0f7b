set stage_input 9_final
set clock_tree_built 1
source flow/corners.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports
set eco_name $::env(ECO)

# EDITS
# Each line is "disconnect INSTANCE PIN" or "connect INSTANCE PIN NET". Only
# spares, their tie cells and logic cells of the netlist may be named, and a
# spare input may leave only its tie net.
set edits {}
set input [open eco/$eco_name.edits]
while {[gets $input line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lappend edits $line
}
close $input

proc eco_iterm {instance pin} {
  set inst [$::block findInst $instance]
  if {$inst eq "NULL"} {
    error "eco: no instance $instance"
  }
  set master [[$inst getMaster] getName]
  if {[string match {FILLER*} $master] || [string match {DECAP*} $master] || [string match {TAPCELL*} $master]} {
    error "eco: $instance is a $master, which an ECO leaves alone"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $instance has no pin $pin"
  }
  return $iterm
}

set touched {}
proc touch {net} {
  if {$net ne "NULL" && [lsearch -exact $::touched [$net getName]] < 0} {
    lappend ::touched [$net getName]
  }
}

# The spares and their tie nets carry dont_touch from flow/load.tcl, which
# also bars a change of their connections. It is lifted only for what the
# edits name.
foreach edit $edits {
  lassign $edit action instance pin
  set iterm [eco_iterm $instance $pin]
  if {[string match spare_* $instance]} {
    unset_dont_touch [get_cells $instance]
  }
  set net [$iterm getNet]
  if {$net ne "NULL" && [string match spare_* [$net getName]]} {
    unset_dont_touch [get_nets [$net getName]]
  }
}

# CONNECTIONS
# The global router records every net whose pins change from here on, and
# routes only those again.
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

foreach edit $edits {
  lassign $edit action instance pin net_name
  set iterm [eco_iterm $instance $pin]
  set old [$iterm getNet]
  if {$action eq "disconnect"} {
    if {[string match spare_* $instance] && [$iterm isInputSignal] && \
        ($old eq "NULL" || ![string match spare_*_tie_*_net [$old getName]])} {
      error "eco: $instance/$pin is not on a tie net"
    }
    touch $old
    $iterm disconnect
  } elseif {$action eq "connect"} {
    if {$old ne "NULL"} {
      error "eco: $instance/$pin is still on [$old getName]"
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $net_name]
      $net setSigType SIGNAL
    }
    $iterm connect $net
    touch $net
  } else {
    error "eco: unknown edit '$edit'"
  }
}
puts "eco: [llength $edits] edits, [llength $touched] nets touched"

# ROUTING
# Only the touched nets lose their wires. Every other net keeps its routing
# unless the detailed router must move it to clear a violation.
foreach name $touched {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer [lindex [split $signal_layers -] 1]
hook route_rules
detailed_route -output_drc $reports/eco_route_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1
global_connect
check_placement

set markers $reports/eco_drc.rpt
drt::check_drc -output_file $markers

# LAYOUT AND NETLIST
# The DEF is written ahead of extraction, which drops the router's patches.
write_def $build/10_eco.def
write_verilog $build/10_eco.v
set out [open $build/10_eco.nets w]
puts $out [join $touched \n]
close $out

# PARASITICS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner $timing_corners {
  write_spef $build/10_eco_$corner.spef
  read_spef -corner $corner $build/10_eco_$corner.spef
}

# REPORTS
foreach corner $timing_corners {
  puts [format "eco at %s: setup %.1f ps, hold %.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}
report_checks -path_delay max -corner SS -group_path_count 10 -fields {fanout capacitance slew} \
  -digits 1 > $reports/eco_setup.rpt
report_checks -path_delay min -corner FF -group_path_count 10 -fields {fanout capacitance slew} \
  -digits 1 > $reports/eco_hold.rpt
set eco_nets [get_nets -quiet [lmap name $touched {expr {[string match spare_*_tie_* $name] ? [continue] : $name}}]]
if {[llength $eco_nets]} {
  report_checks -path_delay max -corner SS -through $eco_nets -fields {fanout capacitance slew} \
    -digits 1 > $reports/eco_paths_setup.rpt
  report_checks -path_delay min -corner FF -through $eco_nets -fields {fanout capacitance slew} \
    -digits 1 > $reports/eco_paths_hold.rpt
}
set electrical $reports/eco_electrical.rpt
file delete $electrical
foreach corner $timing_corners {
  report_check_types -max_slew -max_capacitance -max_fanout -violators -corner $corner >> $electrical
}
hook eco
