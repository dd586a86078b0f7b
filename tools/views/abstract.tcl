# The top's clock-crossing exceptions name their clocks with -to, which the
# view writer leaves out. No port of the top is timed against the other
# clock, so the view comes out the same without them, and the message may
# pass at the top only.
if {$design eq "shr_top"} {
  check_run -allow {{LPN-0006:path exceptions with -through or -to}}
}
