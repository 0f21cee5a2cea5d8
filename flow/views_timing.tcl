source [file join [file dirname [info script]] settings.tcl]
set build_dir $::env(BUILD_DIR)
set corner $::env(CORNER)
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2

# this corner's libraries alone
# The SRAM has no Liberty at -40 C, so its -55 C view stands in at the fast corner.
read_liberty $kit_dir/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
read_liberty $kit_dir/libs.ref/sg13g2_sram/lib/${sram_master}_[string map {m40C m55C} $corner].lib
read_db $build_dir/6_final.odb

# parasitics at this corner's RC
# The kit's extraction rules come in minimum, nominal and maximum sets, while the platform's single file has no RC corners.
set rc [dict get {slow_1p08V_125C max typ_1p20V_25C nom fast_1p32V_m40C min} $corner]
extract_parasitics -ext_model_file $kit_dir/libs.tech/librelane/openrcx/ihp-sg13g2.$rc.magic.rules
write_spef $build_dir/views/pct_top_$corner.spef
read_spef $build_dir/views/pct_top_$corner.spef

# functional constraints without port drivers
# A driving cell on the clock port would be counted into every arc of the model.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)

write_timing_model -library_name pct_top_$corner $build_dir/views/pct_top_$corner.lib
