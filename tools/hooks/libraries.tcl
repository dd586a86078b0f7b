# The top ties each partition's sch_bank to its own number, which the router
# reports as tied pins of a timing model. That is intended, so --no-guess
# lets the message pass at the top, from before the constraints are read.
if {$design eq "shr_top"} {
  check_run -allow {STA-3793}
}
