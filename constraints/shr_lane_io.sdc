# LOADS AND DRIVERS
# A top repeater sits within about 20 um of every partition pin.
set_load 4 [all_outputs]

# Timing views are written with sdc_no_drivers set, because the view writer
# would count the clock port's driver into every arc.
if {![info exists ::sdc_no_drivers] || !$::sdc_no_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# PORT BUDGETS
# Every port but rst_n and scan_* is registered at the partition. The top
# takes 600 ps of each port path and the partition keeps the rest. For hold,
# the top adds at least 20 ps to every path in, and needs 20 ps on every path
# out, against the partition's mean clock arrival.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set top_max 600
set top_min_in 20
set top_min_out -20

# Ingest, west edge
set ingest_in [get_ports -filter "direction == input" ing_*]
set ingest_out [get_ports -filter "direction == output" ing_*]
set_input_delay {*}$outside -max $top_max $ingest_in
set_input_delay {*}$outside -min $top_min_in $ingest_in
set_output_delay {*}$outside -max $top_max $ingest_out
set_output_delay {*}$outside -min $top_min_out $ingest_out

# Egress, east edge
set egress_in [get_ports -filter "direction == input" egr_*]
set egress_out [get_ports -filter "direction == output" egr_*]
set_input_delay {*}$outside -max $top_max $egress_in
set_input_delay {*}$outside -min $top_min_in $egress_in
set_output_delay {*}$outside -max $top_max $egress_out
set_output_delay {*}$outside -min $top_min_out $egress_out

# Crossbar, spine edge
set crossbar_in [get_ports -filter "direction == input" {xout_* xin_*}]
set crossbar_out [get_ports -filter "direction == output" {xout_* xin_*}]
set_input_delay {*}$outside -max $top_max $crossbar_in
set_input_delay {*}$outside -min $top_min_in $crossbar_in
set_output_delay {*}$outside -max $top_max $crossbar_out
set_output_delay {*}$outside -min $top_min_out $crossbar_out

# Commands and status, spine edge
# sch_bank is tied at the top and has no path there, but gets the same budget.
set command_in [get_ports -filter "direction == input" sch_*]
set command_out [get_ports -filter "direction == output" {sch_* sts_*}]
set_input_delay {*}$outside -max $top_max $command_in
set_input_delay {*}$outside -min $top_min_in $command_in
set_output_delay {*}$outside -max $top_max $command_out
set_output_delay {*}$outside -min $top_min_out $command_out

# Reset, spine edge
# rst_n leaves the top's reset pipeline on clk, so it is timed like data.
set_input_delay {*}$outside -max $top_max [get_ports rst_n]
set_input_delay {*}$outside -min $top_min_in [get_ports rst_n]

# Scan chains, spine edge
set_input_delay {*}$outside -max $top_max [get_ports scan_in*]
set_input_delay {*}$outside -min $top_min_in [get_ports scan_in*]
set_output_delay {*}$outside -max $top_max [get_ports scan_out*]
set_output_delay {*}$outside -min $top_min_out [get_ports scan_out*]
