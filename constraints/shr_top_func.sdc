# CLOCKS
# A faster grade is timed by setting ::core_period_ps before the constraints
# are read. Sign-off, synthesis and the layout flow leave it unset. The
# crossing bounds and the rst_n bound follow core_period.
set core_period [expr {[info exists ::core_period_ps] ? $::core_period_ps : 1000}]
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Scan shift and the test reset bypass are off in functional mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The macros inside the partitions have typical views only, and are found
# only where the partitions are read flat. They get twice the derate of the
# logic, and their setup and hold checks are both lengthened.
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_32x46} {
    set cells [get_lib_cells -quiet */$macro]
    if {[llength $cells]} {
        set_timing_derate -early -cell_delay 0.90 $cells
        set_timing_derate -late -cell_delay 1.10 $cells
        set_timing_derate -early -cell_check 1.10 $cells
        set_timing_derate -late -cell_check 1.10 $cells
    }
}

# CLOCK CROSSINGS
# Commands cross from hclk to clk, and status back, by request and acknowledge
# handshakes. The held data must settle within one clk period, before the
# synchronized request can select it, so both directions are bounded by it.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# The clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

source [file join [file dirname [info script]] shr_top_io.sdc]
