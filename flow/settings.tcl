# floorplan
# The core is fixed at the outline that the one-lane netlist gave at 52% starting utilization and 1.6:1, in whole
# rows (355 of 3.78 um) and sites (4476 of 0.48 um). The die adds the margin on each side: 2168.64 x 1364.58 um.
set floorplan_core_size {2148.48 1341.90}
set floorplan_utilization 0.52
set floorplan_aspect_ratio 1.6
set floorplan_core_margin 10.0

# macros
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_channel_min 100.0
set sram_channel_height 140.0
set sram_band_min 150.0
set sram_band_halo 10.0
set sram_end_halo 10.0
set sram_pin_halo 2.0
set sram_register_strip 25.0

# pins
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3
set pin_distance 2.5

# placement
set place_density 0.62

# clock tree
# The registers at the ports must stay near the mean arrival, so the skew is bounded under 2% of the period.
set cts_cluster_size 8
set cts_max_skew 0.15
# The routed spread of register clock arrivals is held to 0.3 ns at every corner, 3.6% of the clk_core period.
set clock_spread_limit 0.30

# timing repair
# The SRAM address and data inputs need up to 1.2 ns of hold, so a small error in the wire estimate fails them.
set setup_margin 0.0
set hold_margin 0.1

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
