# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# cell grid
define_pdn_grid -name core -voltage_domains Core -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
# pdngen stops with PDN-0179 (channel repair) unless the top edge of each Metal5 strap lies within 0.3 um of a rail.
# An offset of 1.8 um is in the middle of that window, and the pitch and spacing are whole rows.
add_pdn_stripe -grid core -layer Metal5 -width 2.0 -spacing 35.8 -pitch 75.6 -offset 1.8
# TopMetal1 straps every 37.8 um keep the Metal1 rail runs short. At 75.6 um the static drop under the lanes reached 4.3%.
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 16.7 -pitch 37.8 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grid
# The VDD! pins cover only 39 um at one end of the SRAM, so the 20 um pitch puts at least one VDD strap across them in either orientation.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains Core
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 8.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
