# The run record judges the built tree, hold at both corners, the limits,
# legality and the grid after the clock tree stage. Setup is read in the
# reports, because the router's estimate still lacks the real wires.
check_run {placement power_grid clocked timed hold limits}
