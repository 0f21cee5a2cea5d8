source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/corners.tcl
read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
read_constraints
set_signal_layers

# routing resources
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The router writes no congestion report when it ends clean, so an earlier one must not stand for this run.
file delete $build_dir/reports/global_route_congestion.rpt
global_route -congestion_report_file $build_dir/reports/global_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners $build_dir/reports/global_route_before_repair.rpt

# repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# antennas
repair_antennas $antenna_cell
check_antennas -report_file $build_dir/reports/global_route_antennas.rpt
check_placement -verbose

write_db $build_dir/5_1_grt.odb

estimate_parasitics -global_routing
report_corners $build_dir/reports/global_route_timing.rpt
