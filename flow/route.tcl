source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/corners.tcl
read_db $build_dir/5_1_grt.odb
set ::clock_tree_built 1
read_constraints
set_signal_layers

# fillers
# Plain fillers only, because the kit's decap cells break rule M1.b. They go in before the detailed route, which
# then routes around them.
filler_placement $filler_cells
global_connect
check_placement -verbose

# detailed route, spare outputs kept free
set covers [cover_spare_outputs]
detailed_route -output_drc $build_dir/reports/route_drc.rpt \
  -bottom_routing_layer $signal_layer_bottom -top_routing_layer $signal_layer_top -verbose 1

uncover_spare_outputs $covers

write_db $build_dir/5_route.odb
write_def $build_dir/5_route.def
