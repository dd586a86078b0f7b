# LIBRARIES
set kit_macros {fakeram_256x64 fakeregfile_128x64 fakeregfile_32x46}
set hard_blocks {}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* ICG*}

# FLOORPLAN
# The outline was set by the trial netlist at 54% utilization and is frozen
# as die_size {width height} in um. Without die_size, the floorplan sizes a
# square outline from the netlist at the utilization below.
set utilization 0.54
set die_size {115.452 115.560}
set core_margin 1.08
set macro_halo 1.0
set tap_distance 25.0
set tap_cell TAPCELL_ASAP7_75t_R
set min_row_width 14.0

# Macros stand flush with the north edge, listed west to east with the gap
# before each in um. The trie faces the lane logic east of it, and each pair
# of bank macros shares one pin channel. The gap marked fill takes the width
# that is left, so the last macro is flush with the east edge.
set macro_row {
  {*u_trie*       MY 0}
  {*u_value_even* MY fill}
  {*u_value_odd*  R0 5.0}
  {*u_levels*     MY 1.0}
  {*u_tail*       R0 5.0}
}

# PINS
set pin_edges {
  ing_  left
  egr_  right
  xout_ bottom
  xin_  bottom
  sch_  bottom
  sts_  bottom
  scan_ bottom
  rst_n bottom
  clk   bottom
}
set pin_layers {left M4 right M4 top M5 bottom M5}
set pin_spans {left {0.0 0.45} right {0.0 0.45}}   ;# share of the edge from its south end
set pin_places flow/shr_lane.pins   ;# the pins of release 1.3
set clock_port clk
set clock_ports {clk}
set spine_edge bottom

# POWER
# The M4 straps lie between two rails at the least width, because wider ones
# cut the via stacks from the rails to M5. The M5 pairs stand 2.7 um apart,
# because at 5.4 um a static estimate at an input activity of 0.2 put the
# worst drop at 3.7% south-east of the trie, against 1.6% at 2.7 um.
set rail_pitch 0.54
set strap_layers {
  M4 {width 0.024 spacing 0.246 pitch 10.8 offset 2.823}
  M5 {width 0.120 spacing 0.072 pitch 2.7 offset 1.35}
}
set supply_pin_layer M5

# SCAN
set scan_chains {{clk 0 8}}   ;# clock, first chain, chains
set max_chain_length 1000
set sync_first_stage {*stage1*}
# The scan enable stays held in timing, and is lifted for design repair
# alone, so that slew and capacitance are repaired on its tree as sign-off
# checks them. Held throughout, the tree kept an INVx1 that area recovery
# had sized down, which drove eight inverters at 341 ps of slew.
set held_test_inputs {scan_en 0}

# SPARES
# Seven islands leave every row site within 27 um of one, in the rows below
# the macros and in the channel between the trie and the value macros. The
# content follows the partition netlist's own mix, with a strong inverter
# and buffer for a port or a long net, and the kit has no mux cell, so a
# 2:1 mux is an AO22 with an inverter.
set spare_islands {
  i0 19.0 18.0
  i1 57.7 18.0
  i2 96.3 18.0
  i3 19.0 54.0
  i4 57.7 54.0
  i5 98.0 60.0
  i6 36.6 94.0
}
set spare_island_width 6.0
set spare_island_rows 12
set spare_island_cells {
  INVx1_ASAP7_75t_L 4
  INVx8_ASAP7_75t_L 1
  BUFx2_ASAP7_75t_L 3
  BUFx4_ASAP7_75t_L 1
  BUFx12f_ASAP7_75t_L 1
  NAND2x1_ASAP7_75t_L 4
  NAND3x1_ASAP7_75t_L 2
  NOR2x1_ASAP7_75t_L 4
  NOR3x1_ASAP7_75t_L 2
  AND2x2_ASAP7_75t_L 3
  OR2x2_ASAP7_75t_L 2
  AOI21x1_ASAP7_75t_L 3
  AOI22x1_ASAP7_75t_L 2
  OAI21x1_ASAP7_75t_L 3
  OAI22x1_ASAP7_75t_L 2
  AO21x1_ASAP7_75t_L 3
  AO22x1_ASAP7_75t_L 3
  OA21x2_ASAP7_75t_L 2
  XOR2x1_ASAP7_75t_L 1
  XNOR2x1_ASAP7_75t_L 1
  SDFHx1_ASAP7_75t_R 5
  ICGx1_ASAP7_75t_R 1
  TIEHIx1_ASAP7_75t_R 1
}
set spare_tie_cell TIELOx1_ASAP7_75t_R
set spare_tie_loads 16

# PLACEMENT
set signal_layers M2-M5
set clock_layers M4-M5
set max_row_density 0.70
set placement_slack_target -50
set place_density 0.62

# The partition's timing view gives the period less the worst register
# path's slack as its clk minimum period, and the top needs 975 ps at most.
# Repair from the tree on therefore aims at 30 ps of setup slack. Routed
# slack came out at +60 to +68 ps, and the SLVT cells bought for it are
# given back above 35 ps, which leaves the view at 965 ps at most.
set setup_margin 30
set recovery_margin 35

# Detailed routing took up to 2 ps of hold at FF from the 10 ps that repair
# keeps by default, on scan paths with no hold buffer.
set hold_margin 12

# ROUTING
# Decap goes first within 2 um of the clock tree, the pipelines named here
# and the macros' pins.
set decap_reach 2.0
set decap_priority {u_bank_*}

# PICTURES
set picture_pixels 440
set picture_supplies false
