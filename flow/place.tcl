source [file join [file dirname [info script]] setup.tcl]
read_db $build_dir/3_gpl.odb
read_constraints
set_signal_layers

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
write_verilog $build_dir/3_place.v

source $flow_dir/report.tcl
