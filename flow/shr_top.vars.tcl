# LIBRARIES
set kit_macros {}
set hard_blocks {shr_lane}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* ICG*}

# FLOORPLAN
# Partition n stands in column n mod 4, in the north row (R0) for n below 4
# and in the south row (MX) above, so that every spine edge faces the spine.
set core_margin 2.0
set bay_width 12.0
# The spine was planned at 24 um. Global routing of the first routed top
# left the spine at up to 123% of what detailed routing can fill, once
# repair had buffered the crossbar's long hauls, so it is 36 um.
set spine_height 36.0
set channel_width 12.0
set partition_columns 4
set partition_rows {R0 MX}
set block_halo 1.0
set tap_distance 25.0
set tap_cell TAPCELL_ASAP7_75t_R

# PINS
set pin_edges {
  ing_    left
  egr_    right
  ahb_    top
  clk     bottom
  hclk    bottom
  rst_n   bottom
  hresetn bottom
  scan_   bottom
}
set pin_layers {left {M4 M6} right {M4 M6} top {M5 M7} bottom {M5 M7}}
set clock_port clk
set spine_edge bottom

# POWER
set rail_pitch 0.54
set mesh_pitch 25.0
# M8 over the partitions at the mesh pitch left 2.04% of drop inside the
# north-west partition in sign-off, against 2%, so its pairs stand twice as
# close and cross the partitions' M5 supply pins at twice as many points.
set partition_strap_pitch 12.5
set mesh_layers {
  M8 {width 1.6 spacing 2.0}
  M9 {width 1.6 spacing 2.0}
}
set mesh_cut_pitch 0.114
set supply_pin_layer M9

# SCAN
set scan_chains {{clk 64 10} {hclk 74 1}}   ;# clock, first chain, chains
set max_chain_length 1000
set sync_first_stage {*stage1*}

# PLACEMENT
# The top's long hauls cross the partitions, where only M6 and M7 are free,
# so its wires are estimated with their values.
set signal_layers M2-M7
set signal_rc_layers {M6 M7}
# The clock runs on M6 and M7 above the crowded spine, with a buffer at
# least every 60 um. On M4 to M7 with the builder's own spacing, global
# routing left a quarter of the flops 130 ps late, behind long detoured nets.
set clock_layers M6-M7
set clock_buffer_distance 60
set max_row_density 0.80
set placement_slack_target -50
# The spine carries the crossbar's wires beside its cells, so the cells are
# spread to 45%, close to what they fill of the rows. Denser targets left
# global routing over capacity at the partitions' spine edges.
set place_density 0.45

# ROUTING
# Sign-off extraction read slews up to 0.39 ns against the 0.32 ns limit on
# the scan enable tree and on nets over the partitions, where the router's
# estimate had them under 0.31 ns, so repair keeps 25% in hand.
set slew_margin 25

# PICTURES
set picture_pixels 1000
set picture_supplies false
