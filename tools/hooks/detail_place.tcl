# The worst late path of each register that misses, with where its time goes.
report_failing_paths -format tsv -max_count 100 -file $build/reports/failing_paths.tsv

# The run record judges legality, the grid and constrained ends at this stage.
# Setup slack is read against its placement target in the reports, and clock
# limits wait for the tree.
check_run {placement power_grid timed}
