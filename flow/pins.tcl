# pins at release 3.0's places
# The block replaces release 3.0 in place, so every pin keeps the layer, shape and position that release 3.0's LEF
# view gives it. There the sample stream lies on the west edge, the triggers and the position stream on the east
# edge between the band's register strips, the register port, clocks and resets on the north edge between the log
# SRAM and table 0, and the test port on the south edge.
source $flow_dir/pin_places.tcl
