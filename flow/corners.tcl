# BOTH CORNERS
# Setup is repaired at SS and hold at SS and FF in one session. Every Liberty
# file that flow/load.tcl reads is therefore read for each corner, with the FF
# file of a kit library in place of the SS one. The macros and hardened blocks
# have one view, which is read for both.
set timing_corners {SS FF}
define_corners {*}$timing_corners
# The hook procedure comes with flow/load.tcl, and this one is needed before it.
if {[file exists tools/hooks/corners.tcl]} {
  source tools/hooks/corners.tcl
}
rename read_liberty read_corner_liberty
proc read_liberty {file} {
  foreach corner $::timing_corners {
    read_corner_liberty -corner $corner [string map [list _SS_ _${corner}_] $file]
  }
}
source flow/load.tcl
rename read_liberty {}
rename read_corner_liberty read_liberty

# Timing commands that name no corner read the first one alone.
proc worst_corner_slack {side} {
  set slacks [lmap corner $::timing_corners {sta::worst_slack $side -corner $corner}]
  return [tcl::mathfunc::min {*}$slacks]
}

# Repair after the tree aims at the level's setup margin, where it gives one,
# and threshold recovery on the routed layout keeps its own margin.
set setup_margin [expr {[info exists setup_margin] ? $setup_margin : 0}]
set recovery_margin [expr {[info exists recovery_margin] ? $recovery_margin : $setup_margin}]
set hold_margin [expr {[info exists hold_margin] ? $hold_margin : 10}]
