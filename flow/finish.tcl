source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/corners.tcl
read_db $build_dir/[env_or LAYOUT_INPUT 5_repair].odb
set ::clock_tree_built 1
read_constraints

# final database
# It is written before extraction, which drops the router's patches from the database.
global_connect
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells $filler_cells $build_dir/6_final.v

# extracted timing
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
read_corner_parasitics $build_dir/6_final.spef
report_corners $build_dir/reports/final_timing.rpt
check_antennas -report_file $build_dir/reports/final_antennas.rpt
