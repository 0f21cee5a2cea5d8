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

# clk_reg root at its pin
# The builder places the clk_reg tree amid the front end's registers, some 250 um from the pin, and may hang clock
# gates on the pin net itself, so the wire would load the chip's clock net. A buffer next to the pin takes
# everything that the pin drove.
set block [ord::get_db_block]
set clock_port [$block findBTerm clk_reg]
set pin_net [$clock_port getNet]
set tree_net [odb::dbNet_create $block clk_reg_tree]
$tree_net setSigType CLOCK
if {[$pin_net getNonDefaultRule] ne "NULL"} {
  $tree_net setNonDefaultRule [$pin_net getNonDefaultRule]
}
foreach iterm [$pin_net getITerms] {
  $iterm disconnect
  $iterm connect $tree_net
}
set root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] clk_reg_root]
[$root findITerm A] connect $pin_net
[$root findITerm X] connect $tree_net
set pin_box [$clock_port getBBox]
set core_box [$block getCoreArea]
set root_x [expr {max([$core_box xMin], min([$core_box xMax] - [[$root getMaster] getWidth], [$pin_box xMin]))}]
$root setLocation $root_x [expr {[$core_box yMax] - [[$root getMaster] getHeight]}]
$root setPlacementStatus PLACED
global_connect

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
