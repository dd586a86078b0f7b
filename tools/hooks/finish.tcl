# The wiring is traced by metal alone as well, for opens and dead ends that
# the rule checker does not report.
set wiring_faults [check_wiring]
set wiring_state [expr {$wiring_faults ? "fail" : "pass"}]
check_run -note [list wiring $wiring_state "$wiring_faults faults in the wiring by metal alone"]

# The run record judges the filled partition as it is handed on.
check_run {placement power_grid routed route_violations clocked timed setup hold limits}
