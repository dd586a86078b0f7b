# SETTINGS
lassign $argv top work libs files
file mkdir $work
set_thread_count 4

# LIBRARIES
foreach lib $libs {
    read_liberty $lib
}
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* SDF* *x1p*_ASAP7* *xp*_ASAP7*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# RTL
# A behavioural macro model is built from registers here, and the RAM's
# 16,384 bits are over the default limit of 4,096.
set_memory_limit 16384
read_rtl -top $top $files
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set gates [get_cells -hierarchical -quiet *u_icg]
if {[llength $gates]} {
    set_dont_touch $gates
}

# SYNTHESIS
synthesize -period 1000 -stages $work/stages -removed $work/removed.txt
report_cell_usage -flat > $work/cells.txt
write_netlist $work/synth.v
