set srams [sram_instances]
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set log_east [lindex [box_microns [dict get $srams log]] 2]
set table0_west [lindex [box_microns [dict get $srams 0]] 0]
set table1_south [lindex [box_microns [dict get $srams 1]] 1]
set table2_north [lindex [box_microns [dict get $srams 2]] 3]
set table3_west [lindex [box_microns [dict get $srams 3]] 0]

# sample stream on the west edge
# The stream is ordered by bit with the valid in the middle, so each head's 28 bits stay together for its lane.
set sample_span [expr {($core_y1 - $core_y0) / 3.0}]
set sample_middle [expr {($core_y1 + $core_y0) / 2.0}]
set sample_pins {}
for {set bit 0} {$bit < 112} {incr bit} {
  if {$bit == 56} {
    lappend sample_pins s_axis_tvalid
  }
  lappend sample_pins "s_axis_tdata\[$bit\]"
}
set_io_pin_constraint -pin_names $sample_pins \
  -region left:[expr {$sample_middle - $sample_span / 2}]-[expr {$sample_middle + $sample_span / 2}]
set_io_pin_constraint -pin_names $sample_pins -group -order

# triggers and position stream in the east band, between its register strips
set strip_edge [expr {$sram_pin_halo + $sram_register_strip}]
set_io_pin_constraint -pin_names [port_names trig_* m_axis_*] \
  -region right:[expr {$table2_north + $strip_edge}]-[expr {$table1_south - $strip_edge}]

# register port, clocks and resets between the log SRAM and table 0
set_io_pin_constraint -pin_names [port_names reg_* clk_* rst_*] \
  -region top:[expr {$log_east + $sram_end_halo}]-[expr {$table0_west - $sram_end_halo}]

# test port west of the south-east pair
set_io_pin_constraint -pin_names [port_names scan_*] \
  -region bottom:$core_x0-[expr {$table3_west - $sram_end_halo}]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance $pin_distance
