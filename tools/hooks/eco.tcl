# The wiring is traced by metal alone as well, as at the finish stage.
set wiring_faults [check_wiring]
set wiring_state [expr {$wiring_faults ? "fail" : "pass"}]
check_run -note [list wiring $wiring_state "$wiring_faults faults in the wiring by metal alone"]

# The run record judges the ECO's layout as the finish stage judges the
# release's: every net routed with no violation, the tree, setup, hold and
# the limits.
check_run {placement power_grid routed route_violations clocked timed setup hold limits}
