# CLOCKS
# A faster grade is timed by setting ::core_period_ps before the constraints
# are read. Sign-off, synthesis and the layout flow leave it unset.
set core_period [expr {[info exists ::core_period_ps] ? $::core_period_ps : 1000}]
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The macros have typical views only, so they get twice the derate of the
# logic, and their setup and hold checks are both lengthened.
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_32x46} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
    set_timing_derate -early -cell_check 1.10 [get_lib_cells */$macro]
    set_timing_derate -late -cell_check 1.10 [get_lib_cells */$macro]
}

source [file join [file dirname [info script]] shr_lane_io.sdc]
