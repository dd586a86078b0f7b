# LIBRARIES
set kit_macros {}
set hard_blocks {shr_lane}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* ICG*}

# FLOORPLAN
# Partition n stands in column n mod 4, in the north row (R0) for n below 4
# and in the south row (MX) above, so that every spine edge faces the spine.
# The outline was frozen at RTL freeze. The bays take what the channels
# leave of its width.
set die_size {527.472 271.620}
set core_margin 2.0
set bay_width 12.6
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
set pin_places flow/shr_top.pins   ;# the pins of release 1.2
set clock_port clk
set clock_ports {clk hclk}
set spine_edge bottom

# POWER
# Every via stack between the rails or the partitions' M5 supply pins and
# the 2.0 um M8 and M9 mesh lands on M6 and M7 straps of its own width,
# since pads that take the mesh's width break the kit's 640 nm limit on M6
# and M7, and pads of least width leave too few cuts and too little
# enclosure. The figures are derived in the plan.
set rail_pitch 0.54
set core_straps {
  M5 {width 0.120 spacing 0.072 pitch 5.4 offset 1.35}
  M6 {width 0.288 spacing 0.288 pitch 10.8 offset 1.0}
}
set mesh_pitch 6.5
set mesh_layers {
  M7 {width 0.288 spacing 0.288 offset 3.0}
  M8 {width 2.0 spacing 1.0}
  M9 {width 2.0 spacing 1.2}
}
# Sign-off draws a partition's current at the middle of each supply pin,
# so a pair of M6 straps and a pair of M8 straps are centred on each
# partition's middle.
set partition_straps {
  M6 {width 0.544 spacing 0.3 pitch 10.8}
  M7 {width 0.288 spacing 0.288 offset 1.0}
}
set partition_grid_halo 0.5
set cut_pitches {M5 0.078 M6 0.078 M7 0.078 M8 0.114}
set supply_pin_layer M9

# SCAN
set scan_chains {{clk 64 10} {hclk 74 1}}   ;# clock, first chain, chains
set max_chain_length 1000
set sync_first_stage {*stage1*}
# The enable is built as a tree after stitching: groups of at most 24 pins
# within 40 um (width plus height) at the leaves, then groups of at most 8
# buffers whose span doubles at each level.
set scan_enable_tree {
  leaf_loads 24
  leaf_span 40
  fanout 8
  leaf_buffer BUFx6f_ASAP7_75t_R
  buffer BUFx12f_ASAP7_75t_L
}
# The layout times scan_en free, so that hold is repaired on the shift
# paths. The test mode stays held in timing, because it would bring the
# scan-mode reset bypass into the core clock's paths, and is lifted for
# design repair alone. Sign-off holds both by case analysis in each mode.
set free_test_inputs {scan_en}
set held_test_inputs {scan_mode 0}

# SPARES
# Thirteen islands along the middle of the spine, 41.6 um apart, the fifth
# of them over the register block, and four in each bay leave every row
# site within 29 um of one. The content follows the top's netlist, which is
# mostly buffers, inverters, flops and the crossbar's AND-OR gates.
set spare_islands {
  spine00 14.0 135.8
  spine01 55.6 135.8
  spine02 97.2 135.8
  spine03 138.8 135.8
  spine04 180.4 135.8
  spine05 222.0 135.8
  spine06 263.6 135.8
  spine07 305.2 135.8
  spine08 346.8 135.8
  spine09 388.4 135.8
  spine10 430.0 135.8
  spine11 471.6 135.8
  spine12 513.2 135.8
  west0 7.9 30.0
  west1 7.9 85.0
  west2 7.9 187.0
  west3 7.9 242.0
  east0 519.4 30.0
  east1 519.4 85.0
  east2 519.4 187.0
  east3 519.4 242.0
}
set spare_island_width 5.0
set spare_island_rows 10
set spare_island_cells {
  INVx1_ASAP7_75t_L 2
  INVx8_ASAP7_75t_L 1
  BUFx2_ASAP7_75t_L 1
  BUFx12f_ASAP7_75t_L 1
  NAND2x1_ASAP7_75t_L 2
  NAND3x1_ASAP7_75t_L 1
  NOR2x1_ASAP7_75t_L 2
  NOR3x1_ASAP7_75t_L 1
  AOI21x1_ASAP7_75t_L 1
  AOI22x1_ASAP7_75t_L 1
  OAI21x1_ASAP7_75t_L 1
  OAI22x1_ASAP7_75t_L 1
  AO22x1_ASAP7_75t_L 1
  AO221x1_ASAP7_75t_L 1
  XOR2x1_ASAP7_75t_L 1
  XNOR2x1_ASAP7_75t_L 1
  SDFHx1_ASAP7_75t_R 2
  ICGx1_ASAP7_75t_R 1
  TIEHIx1_ASAP7_75t_R 1
}
set spare_tie_cell TIELOx1_ASAP7_75t_R
set spare_tie_loads 16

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
# A leaf buffer that the builder left 91 um from the eight flops it drives
# took their slew to 61.2 ps at TT in sign-off, over the 60 ps limit, so a
# leaf farther than 30 um from the middle of its loads moves there.
set clock_leaf_reach 30
set max_row_density 0.80
set placement_slack_target -50
# The spine carries the crossbar's wires beside its cells, so the cells are
# spread to 45%, close to what they fill of the rows. Denser targets left
# global routing over capacity at the partitions' spine edges.
set place_density 0.45

# Repair from the tree on aims at 40 ps of setup slack. The egress inputs
# meet clock gates that the tree clocks about 160 ps ahead of the flops, and
# share their port buffer's net with the hold buffers of the flops.
set setup_margin 40

# Flat timing measures the top's inputs from a partition register that can
# come ahead of the top's mean. With the partitions balanced at their midway
# arrival that is about 4 ps at FF, and detailed routing took 2 ps more in
# release 1.4, so repair times their hold from 10 ps earlier.
set input_hold_margin 10

# ROUTING
# Decap goes first within 2 um of the clock tree, the pipelines named here
# and the macros' pins.
set decap_reach 2.0
set decap_priority {u_xbar*}

# Sign-off extraction read slews up to 0.39 ns against the 0.32 ns limit on
# the scan enable tree and on nets over the partitions, where the router's
# estimate had them under 0.31 ns, so repair keeps 25% in hand.
set slew_margin 25

# PICTURES
set picture_pixels 1000
set picture_supplies false
