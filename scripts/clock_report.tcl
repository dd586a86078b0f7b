set check_name clock_report
source [file join [file dirname [info script]] report.tcl]

set design $::env(DESIGN)
set corner [setting CORNER SS]
set build [setting BUILD_DIR build/$design]
set stage_input [setting CLOCK_STAGE 9_final]
set spef [setting CLOCK_SPEF $build/${stage_input}_$corner.spef]
set report [setting CLOCK_REPORT build/checks/clock_${design}_$corner.txt]
set flat_report [setting CLOCK_FLAT_REPORT build/flat/flat_func_$corner.txt]
# Port registers may stand this far from the mean arrival of their clock.
set port_window [setting CLOCK_PORT_WINDOW 30]

# LAYOUT
if {$corner ni {SS FF}} {
  fail "corner $corner is neither SS nor FF"
  finish
}
foreach file [list $build/$stage_input.def $spef] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}
if {$failures} {
  finish
}
source flow/load.tcl
read_spef $spef
set_propagated_clock [all_clocks]
result "clock arrivals of $design at $corner from $build/$stage_input.def and $spef"
result "arrival: rising edge at a register clock pin, midway between early and late, in ps"

set block [ord::get_db_block]
# Unused outputs carry no parasitics, so only drivers with loads count.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found \d+ partially unannotated drivers} \
    $annotation -> unannotated listed]} {
  fail "the parasitic annotation report could not be read"
  finish
}
set missing {}
foreach name [split [string trim $listed] \n] {
  set name [string trim $name]
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $pin] || ([llength $net]
      && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]])} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  fail "[llength $missing] drivers with loads have no parasitics, first [lrange $missing 0 9]"
} else {
  result "parasitics: every driver with loads annotated, $unannotated drivers without loads have none"
}

# SINKS
# Memories, hardened blocks and clock gates are left out of the register
# figures. A partition's clock pin is reported on its own.
proc arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq "" || abs($late) > 1e6 || abs($early) > 1e6} {
    return ""
  }
  return [expr {($late + $early) / 2.0}]
}

proc is_sink {pin} {
  set inst [$::block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {$inst eq "NULL"} {
    return 0
  }
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![string match ICG* [$master getName]]}]
}

proc figures {values} {
  set count [llength $values]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
  return [list $count $low $mean $high]
}

set arrivals {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set found {}
  set unclocked 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![is_sink $pin]} continue
    set time [arrival $pin]
    if {$time eq ""} {
      incr unclocked
      continue
    }
    dict set found [get_full_name $pin] $time
  }
  if {$unclocked} {
    fail "$name: $unclocked register clock pins have no arrival"
  }
  if {![dict size $found]} {
    fail "$name: no register has an arrival"
    continue
  }
  dict set arrivals $name $found
  lassign [figures [dict values $found]] count low mean high
  result [format "%s: insertion delay min %.1f, mean %.1f, max %.1f over %d registers" \
    $name $low $mean $high $count]
  result [format "%s: skew %.1f over all registers" $name [expr {$high - $low}]]
}

# PORT REGISTERS
# A port register launches or captures a timed path to a port. The worst
# path to each end is enough, because every end is one register. Ports held
# by case analysis carry no timed path, so they add none.
set port_registers {}
set limit 1000000
foreach path [find_timing_paths -path_delay max -from [all_inputs] -group_path_count $limit \
    -endpoint_path_count 1] {
  set pin [$path endpoint]
  if {![get_property $pin is_port]} {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}
foreach path [find_timing_paths -path_delay max -to [all_outputs] -group_path_count $limit \
    -endpoint_path_count 1] {
  set pin [$path startpoint]
  if {![get_property $pin is_port]} {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}
result "port registers: [dict size $port_registers] found on timed port paths"

dict for {name found} $arrivals {
  set level_mean [lindex [figures [dict values $found]] 2]
  set times {}
  set worst ""
  set worst_gap -1
  dict for {pin time} $found {
    if {![dict exists $port_registers [file dirname $pin]]} continue
    lappend times $time
    set gap [expr {abs($time - $level_mean)}]
    if {$gap > $worst_gap} {
      set worst_gap $gap
      set worst $pin
    }
  }
  if {![llength $times]} {
    if {$name eq "clk"} {
      fail "$name: no port register found"
    } else {
      result "$name: no port register"
    }
    continue
  }
  lassign [figures $times] count low mean high
  result [format "%s: port registers %d, arrival min %.1f, mean %.1f, max %.1f, skew %.1f" \
    $name $count $low $mean $high [expr {$high - $low}]]
  set text [format "%s: port registers within %.1f of the mean arrival %.1f (bound %.1f, worst %s)" \
    $name $worst_gap $level_mean $port_window $worst]
  if {$worst_gap > $port_window} {
    fail $text
  } else {
    pass $text
  }
}

# PARTITION CLOCK PINS
# A partition's registers arrive where flat timing puts them: it links the
# partition's netlist and parasitics behind the top's own drivers, and its
# report of the functional mode at this corner gives each copy's mean
# midway arrival. That report must give the top's registers the count and
# mean found here, so that both read the same layout.
set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $hard_blocks} continue
  set pin [get_pins -quiet [$inst getName]/$clock_port]
  set time [expr {[llength $pin] ? [arrival $pin] : ""}]
  if {$time eq ""} {
    fail "partition [$inst getName] has no arrival at its clock pin"
    continue
  }
  dict set partition_pins [$inst getName] $time
}
if {[llength $hard_blocks]} {
  set copy_means {}
  set top_found [lindex [figures [dict values [dict get $arrivals $clock_port]]] 0]
  set top_mean [lindex [figures [dict values [dict get $arrivals $clock_port]]] 2]
  if {![file exists $flat_report]} {
    fail "$flat_report is missing, so the partitions' register arrivals are unknown"
  } else {
    set in [open $flat_report]
    set text [read $in]
    close $in
    if {![regexp -line "^$clock_port: (\\d+) top registers, mean arrival (\\S+) ps\$" $text -> \
        flat_count flat_mean]} {
      fail "$flat_report gives no mean arrival of the top's registers"
    } elseif {$flat_count != $top_found || abs($flat_mean - $top_mean) > 0.05} {
      fail [format "%s gives the top %d registers at %.1f, here %d at %.1f, so it reads another layout" \
        $flat_report $flat_count $flat_mean $top_found $top_mean]
    } else {
      result [format "partitions' registers from %s, whose top registers match (%d at %.1f)" \
        $flat_report $flat_count $flat_mean]
      foreach name [dict keys $partition_pins] {
        if {[regexp -line "^$clock_port: \\d+ registers of $name, mean arrival (\\S+) ps," $text -> mean]} {
          dict set copy_means $name $mean
        } else {
          fail "$flat_report gives no mean arrival of $name's registers"
        }
      }
    }
  }
  foreach name [lsort -dictionary [dict keys $partition_pins]] {
    set time [dict get $partition_pins $name]
    if {![dict exists $copy_means $name]} {
      result [format "%s/%s: arrival %.1f" $name $clock_port $time]
      continue
    }
    set registers [dict get $copy_means $name]
    set text [format "%s/%s: arrival %.1f, registers at %.1f (%.1f behind the pin) against the top's mean %.1f (bound %.1f)" \
      $name $clock_port $time $registers [expr {$registers - $time}] $top_mean $port_window]
    if {abs($registers - $top_mean) > $port_window} {
      fail $text
    } else {
      pass $text
    }
  }
  if {[dict size $partition_pins]} {
    lassign [figures [dict values $partition_pins]] count low mean high
    result [format "partition clock pins: %d, arrival min %.1f, mean %.1f, max %.1f, spread %.1f" \
      $count $low $mean $high [expr {$high - $low}]]
  }

  # The top's registers on partition port paths count against the mean
  # arrival of that partition's registers, as the port budgets do.
  set top_arrivals {}
  dict for {pin time} [dict get $arrivals $clock_port] {
    dict set top_arrivals [file dirname $pin] $time
  }
  foreach name [lsort -dictionary [dict keys $partition_pins]] {
    set inputs [get_pins -quiet $name/* -filter "direction == input"]
    set outputs [get_pins -quiet $name/* -filter "direction == output"]
    set registers {}
    foreach path [find_timing_paths -path_delay max -to $inputs -group_path_count $limit \
        -endpoint_path_count 1] {
      dict set registers [file dirname [get_full_name [$path startpoint]]] 1
    }
    foreach path [find_timing_paths -path_delay max -through $outputs -group_path_count $limit \
        -endpoint_path_count 1] {
      dict set registers [file dirname [get_full_name [$path endpoint]]] 1
    }
    set times {}
    foreach register [dict keys $registers] {
      if {[dict exists $top_arrivals $register]} {
        lappend times [dict get $top_arrivals $register]
      }
    }
    if {![llength $times]} {
      fail "$name: no top register found on its port paths"
      continue
    }
    lassign [figures $times] count low mean high
    if {![dict exists $copy_means $name]} {
      result [format "%s: %d top port registers, arrival min %.1f, mean %.1f, max %.1f" \
        $name $count $low $mean $high]
      continue
    }
    set registers_mean [dict get $copy_means $name]
    set gap [expr {max(abs($low - $registers_mean), abs($high - $registers_mean))}]
    set text [format "%s: %d top port registers, arrival min %.1f, max %.1f, within %.1f of the partition's %.1f (bound %.1f)" \
      $name $count $low $high $gap $registers_mean $port_window]
    if {$gap > $port_window} {
      fail $text
    } else {
      pass $text
    }
  }
}

finish
