# floorplan
set floorplan_utilization 0.52
set floorplan_aspect_ratio 1.6
set floorplan_core_margin 10.0

# macros
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_channel_min 100.0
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

# routing
set signal_layer_bottom Metal2
set signal_layer_top Metal5
set supply_layer_top TopMetal1
