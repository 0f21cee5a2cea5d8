source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/corners.tcl
read_db $build_dir/3_place.odb
read_constraints
set_signal_layers

# port buffers
buffer_ports
detailed_placement
estimate_parasitics -placement

# clock trees
# The library's fanout limit of 8 holds on clock nets too, so no leaf cluster may be larger. The layout tool's
# own options, such as its skew limit, come from its hook file.
# The SRAM clock pins stay where the tree puts them, a little ahead of the registers' mean. The A_DOUT capture
# paths keep most of a nanosecond of setup slack behind this tree, so they need no earlier clock.
set tree_options {}
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}
clock_tree_synthesis -sink_clustering_size $cts_cluster_size {*}$tree_options

# port budgets move to the mean arrival
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_corners $build_dir/reports/cts_tree.rpt

# repair at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

write_db $build_dir/4_cts.odb
write_def $build_dir/4_cts.def
write_verilog $build_dir/4_cts.v

estimate_parasitics -placement
report_corners $build_dir/reports/cts_timing.rpt
