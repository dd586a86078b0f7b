# SETTINGS
foreach {key value} $argv {
    set option($key) $value
}
foreach key {-top -work -netlist -libs -files} {
    if {![info exists option($key)]} {
        error "synth.tcl: $key is missing"
    }
}
foreach key {-sdc -period -parameters -blackboxes -blocks -rebuild -effort} {
    if {![info exists option($key)]} {
        set option($key) {}
    }
}
set top $option(-top)
set work $option(-work)
file mkdir $work

set_thread_count 4

# LIBRARIES
# The standard cells come first, because the first library sets the units.
foreach lib [concat $option(-libs) $option(-blocks)] {
    read_liberty $lib
}

# DFFHQx4 and the falling-edge and set-reset flops have no scan twin, and
# the SDFH flops are swapped in after the floorplan. The small xp cells are
# barred as in the layout flow, to ease routing.
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* SDF* *x1p*_ASAP7* *xp*_ASAP7*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# RTL
set read_options {}
foreach parameter $option(-parameters) {
    lappend read_options -parameter $parameter
}
foreach box $option(-blackboxes) {
    lappend read_options -blackbox $box
}
read_rtl -top $top {*}$read_options $option(-files)

# Registers keep the RTL's names and are neither merged nor dropped when
# constant, so that the outline and the register-by-register checks see
# every register of the RTL. Each one also stores its own polarity.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {$option(-rebuild) ne ""} {
    set_design_rules -rebuild $option(-rebuild)
}

# CONSTRAINTS
if {$option(-sdc) ne ""} {
    read_sdc -read_dir /opt/signoff $option(-sdc)
}

# The port budgets count from the mean clock arrival at the registers, which
# the layout gives them once the tree is built. A zero latency keeps the
# estimate of the tree out of the port paths here.
foreach clock [all_clocks] {
    set_clock_latency 0 $clock
}

# Instantiated clock gates stay, even one that is always enabled.
set gates [get_cells -hierarchical -quiet *u_icg]
if {[llength $gates]} {
    set_dont_touch $gates
}

# SYNTHESIS
set build_options {}
if {$option(-period) ne ""} {
    lappend build_options -period $option(-period)
}
if {$option(-effort) ne ""} {
    lappend build_options -effort $option(-effort)
}
synthesize {*}$build_options -stages $work/stages -removed $work/removed.txt

# REPORTS
report_results > $work/results.txt
report_cell_usage -flat > $work/cells.txt
report_estimate > $work/estimate.txt
report_checks -path_count 20 > $work/paths.txt

set total 0
set flops 0
set slvt 0
set macros 0
set gates 0
set blocks 0
set area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set cell_area [get_property $cell area]
    if {$cell_area eq "" || $master in $option(-blackboxes)} {
        incr blocks
        continue
    }
    incr total
    set area [expr {$area + $cell_area}]
    if {[string match DFF* $master]} {
        incr flops
    }
    if {[string match *_SL $master]} {
        incr slvt
    }
    if {[string match fake* $master]} {
        incr macros
    }
    if {[string match ICG* $master]} {
        incr gates
    }
}
set summary [open $work/summary.txt w]
puts $summary "top $top"
puts $summary "cells $total"
puts $summary "flops $flops"
puts $summary "clock_gates $gates"
puts $summary "macros $macros"
puts $summary "blocks $blocks"
puts $summary "slvt_cells $slvt"
puts $summary [format "slvt_share %.3f" [expr {$total ? double($slvt) / $total : 0.0}]]
puts $summary [format "area_um2 %.1f" $area]
puts $summary "ideal_wns_ps [worst_slack -max]"
puts $summary "ideal_tns_ps [total_negative_slack -max]"

# The estimate times the paths with the layout's wires and buffers, unlike
# the two figures above, which take fan-out loads and leave buffers out.
set estimate [open $work/estimate.txt]
set worst ""
foreach line [split [read $estimate] "\n"] {
    if {[regexp {, slack (-?[0-9.]+)$} $line -> slack]} {
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
}
close $estimate
puts $summary "estimate_wns_ps $worst"
close $summary

write_netlist $option(-netlist)
