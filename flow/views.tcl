source [file join [file dirname [info script]] settings.tcl]
set build_dir $::env(BUILD_DIR)
read_db $build_dir/6_final.odb

# abstract
# Every layer that the block uses is blocked over the whole die, which leaves TopMetal2 to the chip.
write_abstract_lef -bloat_occupied_layers $build_dir/views/pct_top.lef

# netlist without fillers
write_verilog -remove_cells $filler_cells $build_dir/views/pct_top.v
