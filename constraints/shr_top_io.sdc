# LOADS AND DRIVERS
set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# The layout's repair can time the inputs' hold from an earlier arrival, in
# ps, because flat timing measures a top input from a partition register
# that comes ahead of the top's own mean. Sign-off reads 0.
set input_min [expr {[info exists ::input_hold_margin] ? -$::input_hold_margin : 0}]

# Ingest, west edge
set ingest_in [get_ports -filter "direction == input" ing_*]
set ingest_out [get_ports -filter "direction == output" ing_*]
set_input_delay {*}$core -max 420 $ingest_in
set_input_delay {*}$core -min $input_min $ingest_in
set_output_delay {*}$core -max 420 $ingest_out
set_output_delay {*}$core -min 0 $ingest_out

# Egress, east edge
set egress_in [get_ports -filter "direction == input" egr_*]
set egress_out [get_ports -filter "direction == output" egr_*]
set_input_delay {*}$core -max 480 $egress_in
set_input_delay {*}$core -min $input_min $egress_in
set_output_delay {*}$core -max 480 $egress_out
set_output_delay {*}$core -min 0 $egress_out

# AHB-Lite, north edge
# hresetn is asserted and deasserted on an hclk edge by the AHB system, so it
# is timed like the bus inputs.
# ahb_haddr[1:0] and ahb_htrans[0] are not read (word registers, and BUSY
# and SEQ act as IDLE and NONSEQ), so they get no delay. Once the tree is
# built, a delay on a port without loads counts as an end that is not timed.
set unread {ahb_haddr[0] ahb_haddr[1] ahb_htrans[0]}
set bus_in {}
foreach port [get_ports -filter "direction == input" {ahb_* hresetn}] {
    if {[get_full_name $port] ni $unread} {
        lappend bus_in $port
    }
}
set bus_out [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$fabric -max 1200 $bus_in
set_input_delay {*}$fabric -min $input_min $bus_in
set_output_delay {*}$fabric -max 1200 $bus_out
set_output_delay {*}$fabric -min 0 $bus_out

# Core reset, south edge
# rst_n is asynchronous at the pin. It reaches its synchronizer, and in scan
# mode the core reset, so it has no input delay and is bounded by one period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# An asynchronous input has no hold relation to the clock.
set_false_path -hold -from [get_ports rst_n]
# The layout tools time no path from an input without a delay, so the pin
# gets a zero arrival on clk. The maximum delay above still bounds it.
set_input_delay 0 -clock clk [get_ports rst_n]

# Scan chains, south edge
# The last chain runs on hclk and every other chain on clk. The ports get
# half a clk period each way, as they reach no farther than the ingest ports.
set fabric_chain [expr {[llength [get_ports scan_in*]] - 1}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $fabric_chain} {incr chain} {
    lappend core_scan_in {*}[get_ports "scan_in\[$chain\]"]
    lappend core_scan_out {*}[get_ports "scan_out\[$chain\]"]
}
set fabric_scan_in [get_ports "scan_in\[$fabric_chain\]"]
set fabric_scan_out [get_ports "scan_out\[$fabric_chain\]"]
set_input_delay {*}$core -max 500 $core_scan_in
set_input_delay {*}$core -min $input_min $core_scan_in
set_output_delay {*}$core -max 500 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$fabric -max 500 $fabric_scan_in
set_input_delay {*}$fabric -min $input_min $fabric_scan_in
set_output_delay {*}$fabric -max 500 $fabric_scan_out
set_output_delay {*}$fabric -min 0 $fabric_scan_out
