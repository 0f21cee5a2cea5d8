source [file join [file dirname [info script]] setup.tcl]
read_db $build_dir/2_floorplan.odb
read_constraints
set_signal_layers

# first placement, pins ignored
global_placement -skip_io -density $place_density

# interface, spares, chains and pins once cells have places
# The spare groups keep clear of the interface cells, and the spare flops go on the chains, so the stitch comes last.
# The pin regions and the sample group are kept in the database from the floorplan.
source $flow_dir/interface_places.tcl
source $flow_dir/interface_registers.tcl
source $flow_dir/spares.tcl
source $flow_dir/scan_stitch.tcl
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance $pin_distance

global_placement -timing_driven -routability_driven -density $place_density

write_db $build_dir/3_gpl.odb
write_def $build_dir/3_gpl.def
write_verilog $build_dir/3_gpl.v
