# floorplan
# The core is fixed at the outline that the release 3.0 netlist gave at 52% starting utilization and 1.6:1, in whole
# rows (347 of 3.78 um) and sites (4376 of 0.48 um). The die adds the margin on each side: 2120.64 x 1334.34 um.
# With no core size the outline is derived from the netlist's area, and FLOORPLAN_CORE_SIZE overrides it for a trial.
set floorplan_core_size {2100.48 1311.66}
if {[info exists ::env(FLOORPLAN_CORE_SIZE)]} {
  set floorplan_core_size $::env(FLOORPLAN_CORE_SIZE)
}
set floorplan_utilization 0.52
set floorplan_aspect_ratio 1.6
set floorplan_core_margin 10.0

# macros
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
# Each channel holds the registers of one SRAM. The band between tables 1 and 2 holds their registers and the east
# pins, and takes the height that the channels leave.
set sram_channel_min 100.0
set sram_channel_height 110.0
set sram_band_min 150.0
set sram_back_halo 10.0
# The nets of tables 0 and 3, some 140 each, turn round the SRAMs' west ends toward the band, and a 7.2 um column of
# Metal2 and Metal4 gives them about 20 tracks, so each end keeps 25 um free of cells.
set sram_end_halo 25.0
set sram_pin_halo 2.0
# The table SRAMs stand this far west of the core's east edge, and no cell is placed there beside the SRAMs and
# channels. The nets between the channels and the band cannot cross an SRAM below Metal5, and with the SRAMs flush
# at the edge the only way round their east ends was the die margin, which overflowed.
set sram_east_corridor 20.0
set sram_register_strip 25.0
# The rest of the band and channels takes no cells, except in this margin beside each strip.
set sram_strip_margin 20.0

# pins
set pin_layer_vertical Metal2
# The 97 trigger and position stream pins must fit the band between its register strips, which is about 220 um in a
# core 5% lower than release 1.0's. They take both horizontal signal layers, so they span 122.5 um where one layer
# would need 242.5 um.
set pin_layer_horizontal {Metal3 Metal5}
set pin_distance 2.5

# placement
set place_density 0.62

# spare cells
# Groups of spare gates for metal-only changes are spread over the units in proportion to their cells. A group is
# the nine cells below (141.52 um2) and three ties (21.77 um2), 163.30 um2 in all. The units share 4,000 um2, which
# gives 24 groups (3,919 um2).
# The inverter and buffer inputs are tied high with the flop's reset, so that the 19 tied inputs of a group need
# only three ties at the library's fanout limit of 8.
set spare_area 4000.0
set spare_kinds {
  inv sg13g2_inv_1 {A 1}
  nand2 sg13g2_nand2_1 {A 0 B 0}
  nor2 sg13g2_nor2_1 {A 0 B 0}
  aoi21 sg13g2_a21oi_1 {A1 0 A2 0 B1 0}
  oai21 sg13g2_o21ai_1 {A1 0 A2 0 B1 0}
  xor2 sg13g2_xor2_1 {A 0 B 0}
  mux2 sg13g2_mux2_1 {A0 0 A1 0 S 0}
  buf sg13g2_buf_1 {A 1}
  flop sg13g2_sdfrbpq_1 {D 0 RESET_B 1}
}
# Six groups more: one for the top level's decision logic, which synthesis leaves outside the units (pct_top), one
# for the flops on clk_reg, whose group's flop takes that clock, and a third for each trigger channel, whose logic
# lies in clusters on both sides of the band's mouth. The 30 groups take 4,899 um2, which the routed area goal
# includes. No keep-out holds them off the mouth, where much of that logic stands.
set spare_extra_groups {pct_top 1 clk_reg 1 u_trigger[0] 1 u_trigger[1] 1 u_trigger[2] 1 u_trigger[3] 1}
# A spare pin can be reached when one of these vias fits on it clear of other nets. They are the kit's single-cut
# Via1 vias whose Metal2 alone meets the layer's minimum area of 0.144 um2, so that the landing needs no more wire.
set spare_landing_vias {Via1_XX_s Via1_XY_s Via1_YX_s Via1_YY_s Via1_s}

# clock tree
# The registers at the ports must stay near the mean arrival, so the skew is bounded under 2% of the period.
set cts_cluster_size 8
set cts_max_skew 0.15
# Buffers and inverters of drive 2, 4 and 8 build the trees. Release 3.0's trees drew 5.94 mW, a fifth of the
# block, and their 16x cells, mostly leaf buffers driving eight registers, took 1.44 mW of that. A tree of
# inverters of drive 4 and 8 with 16x leaf buffers brought the mean arrivals nearer release 3.0's at all three
# corners but drew 6.2 mW in its buffers alone, 27.71 mW for the block.
set cts_buffer_cells {sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
# Each clock pin drives one buffer beside it, which takes what the pin drove.
set clock_root_cells {clk_core sg13g2_buf_4 clk_reg sg13g2_buf_4}
# The routed spread of register clock arrivals is held to 0.3 ns at every corner, 4% of the clk_core period.
set clock_spread_limit 0.30
# Parts of release 3.0's interface that the layout takes, from the generated flow/interface_places.tcl: registers
# (the port registers, the clock gates ahead of them and every register behind those gates at release 3.0's places,
# and each output port register's scan successor), chains (release 3.0's buffers between each port and its register)
# and clocks (release 3.0's trees behind the port clock gates). The first and last flop of each scan chain are
# always release 3.0's, at release 3.0's places.
set interface_copy {}
# Each clock gate ahead of port registers is brought to release 3.0's mean arrival at the registers behind it within
# this tolerance at every corner, on the routed layout, by a move to another leaf net of its tree within the radius (um) and by a chain of
# these cells beside it. Their delays at the slow, typical and fast corners are the library's at 0.1 ns input slew
# into 5 fF.
set clock_latency_tolerance 0.015
set clock_latency_radius 200
# Every other clock gate of clk_core whose registers arrive further than this margin (ns at the slow corner, scaled
# by the mean to the other corners) from the registers' mean is brought back inside it the same way, so the spread
# stays within its limit.
set clock_spread_margin 0.12
set clock_latency_cells {
  sg13g2_buf_1 {0.135 0.096 0.068}
  sg13g2_buf_2 {0.141 0.102 0.075}
  sg13g2_buf_4 {0.151 0.110 0.082}
  sg13g2_dlygate4sd1_1 {0.257 0.174 0.121}
  sg13g2_dlygate4sd2_1 {0.339 0.230 0.162}
  sg13g2_dlygate4sd3_1 {0.623 0.409 0.288}
}

# timing repair
# The SRAM address and data inputs need up to 1.2 ns of hold, so a small error in the wire estimate fails them.
set setup_margin 0.0
set hold_margin 0.1
# The last repair, on the extracted routes, keeps a little of both in hand for the difference between the layout
# tool's extraction and sign-off's.
set route_setup_margin 0.05
set route_hold_margin 0.05

# routing
set signal_layer_bottom Metal2
set signal_layer_top Metal5
set supply_layer_top TopMetal1
# All traffic of an SRAM channel leaves by its west mouth, where Metal3 and Metal5 are the only horizontal
# layers and the traffic turns on Metal2 at the corners of the band. Both lower layers keep more tracks than a
# uniform reserve would leave them.
set route_adjustment {Metal2 0.5 Metal3 0.3 Metal4 0.15 Metal5 0.15}
set antenna_cell sg13g2_antennanp
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
