# The run record judges the routed partition on extracted wires: every net
# routed with no violation left, the tree, setup at SS, hold at both corners
# and the limits.
check_run {placement power_grid routed route_violations clocked timed setup hold limits}
