# PORT BUFFERS
# Every output port is driven by a buffer of its own whose output net holds
# the port alone, and every input port's net holds the port and one buffer.
# insert_buffer -net would put every load of a shared net behind the buffer,
# so where the RTL reads an output or a scan chain ends on a flop that also
# feeds logic, the port would still load that logic. The buffers are made
# here by hand, next to their pins, and both they and the port nets are kept
# by dont_touch, so that repair and the tree leave them alone. Clock ports
# are left to the tree.
#
# Only a buffer made here counts, because a buffer that placement put on a
# port net can stand far from the pin, and the port net, held by dont_touch,
# would then keep a long wire that no repair can mend.
proc port_driver {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] != 1 || [llength [$net getITerms]] != 1} {
    return ""
  }
  set iterm [lindex [$net getITerms] 0]
  set inst [$iterm getInst]
  if {![string match port_buffer_* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
    return ""
  }
  if {[$bterm getIoType] eq "OUTPUT" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} {
    return ""
  }
  return $inst
}

proc isolate_ports {block clock_ports} {
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  set added 0
  set kept {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set name [$bterm getName]
    if {$net eq "NULL" || $name in $clock_ports || [$net getSigType] in {POWER GROUND}} continue
    if {[$bterm getIoType] eq "INPUT" && [llength [$net getITerms]] == 0} continue
    set buffer [port_driver $bterm]
    if {$buffer eq ""} {
      set index [incr ::port_buffer_index]
      while {[$block findInst port_buffer_$index] ne "NULL" || [$block findNet port_net_$index] ne "NULL"} {
        set index [incr ::port_buffer_index]
      }
      set buffer [odb::dbInst_create $block $master port_buffer_$index]
      set inner [odb::dbNet_create $block port_net_$index]
      # The port keeps its net and name, and every pin moves to the new
      # net behind the buffer.
      foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
      }
      if {[$bterm getIoType] eq "OUTPUT"} {
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $net
      } else {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
      }
      set pins [$bterm getBPins]
      if {[llength $pins]} {
        set box [[lindex $pins 0] getBBox]
        $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        $buffer setPlacementStatus PLACED
      }
      incr added
    }
    lappend kept $buffer [$bterm getNet]
  }
  foreach {buffer net} $kept {
    set_dont_touch [get_cells [$buffer getName]]
    set_dont_touch [get_nets [$net getName]]
  }
  puts "ports: $added buffers added, [expr {[llength $kept] / 2}] port nets held to one buffer"
  return $added
}

# A stage that ends with a port net shared is stopped, so that no layout
# leaves the flow with one.
proc check_ports_isolated {block clock_ports} {
  set shared {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in $clock_ports || [$net getSigType] in {POWER GROUND}} continue
    if {[$bterm getIoType] eq "INPUT" && [llength [$net getITerms]] == 0} continue
    if {[port_driver $bterm] eq ""} {
      lappend shared [$bterm getName]
    }
  }
  if {[llength $shared]} {
    error "ports: [llength $shared] port nets hold another load or driver: [lrange $shared 0 9]"
  }
}

# TEST INPUTS
# Case analysis on a test input keeps repair off its nets, and on scan_en it
# also turns off the checks of the shift paths. The stages that repair time
# the inputs in free_test_inputs without it, with an arrival at the mean
# clock arrival, so that the pins they reach are timed within one core
# cycle. The enable tree keeps the shape that scan insertion gave it.
proc free_test_inputs {} {
  if {![info exists ::free_test_inputs]} return
  set inputs [get_ports $::free_test_inputs]
  unset_case_analysis $inputs
  set_input_delay {*}[at_mean_arrival $::clock_port] 0 $inputs
  set tree [get_cells -quiet scan_enable_*]
  if {[llength $tree]} {
    set_dont_touch $tree
    set_dont_touch [get_nets scan_enable_*]
  }
}

# The inputs in held_test_inputs keep their case analysis in timing, because
# the test paths behind them would then be timed at the core clock, and lose
# it for design repair alone.
proc repair_design_with_test_nets {args} {
  set held [expr {[info exists ::held_test_inputs] ? $::held_test_inputs : {}}]
  dict for {port value} $held {
    unset_case_analysis [get_ports $port]
  }
  repair_design {*}$args
  dict for {port value} $held {
    set_case_analysis $value [get_ports $port]
  }
}
