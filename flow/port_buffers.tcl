# PORT BUFFERS
# Every port that switches needs a buffer or an inverter next to it, also
# where it meets a single flop. Timing repair removes buffers that nothing
# else holds, so these are kept by dont_touch. Repair that rebuilds logic can
# still bring a port back onto a gate, so the routing stage runs this again.
proc buffer_ports {block clock_port} {
  set buffered 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] eq $clock_port || [$net getSigType] in {POWER GROUND}} continue
    set bare 0
    foreach iterm [$net getITerms] {
      if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
        set bare 1
      }
    }
    if {$bare} {
      set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [$net getName]] \
        -buffer_name port_buffer -net_name port_net]
      set_dont_touch $buffer
      incr buffered
    }
  }
  puts "ports: $buffered buffers put between a port and its logic"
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
