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
