source [file join [file dirname [info script]] settings.tcl]
set build_dir $::env(BUILD_DIR)

# the slow libraries and parasitics of the timing models
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib
read_db $build_dir/6_final.odb
read_spef $build_dir/views/pct_top_slow_1p08V_125C.spef

# the mode's constraints as the block's ports see them
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
write_sdc -digits 4 $build_dir/views/pct_top_$::env(MODE).sdc
