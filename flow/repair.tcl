source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/corners.tcl
read_db $build_dir/5_clock.odb
set ::clock_tree_built 1
read_constraints
set_signal_layers
set block [ord::get_db_block]

# extracted timing before the repair
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_route.spef
read_corner_parasitics $build_dir/5_route.spef
report_corners $build_dir/reports/route_timing.rpt

# cells and connections before the repair
set before [layout_snapshot]

# repair on the extracted wires
# Cells that repair adds or changes are timed on estimates from the global routes, and the rest keep their
# extracted wires.
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
check_placement -verbose

# Only the nets of added, moved or resized cells and the nets whose pins changed lose their wires.
lassign [unroute_changes $before] changed_cells touched_nets
puts [format "repair: %d cells added, moved or resized, %d nets routed again" $changed_cells $touched_nets]
global_route -end_incremental

# route again
filler_placement $filler_cells
global_connect
check_placement -verbose
set covers [cover_spare_outputs]
detailed_route -output_drc $build_dir/reports/repair_drc.rpt \
  -bottom_routing_layer $signal_layer_bottom -top_routing_layer $signal_layer_top -verbose 1
uncover_spare_outputs $covers

write_db $build_dir/5_repair.odb
