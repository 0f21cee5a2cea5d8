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
# The kit's pattern rules, which the layout and sign-off use, are nominal only. The slow and fast views scale every
# wire capacitance by 1.12 and 0.88, the RC corners that the block is signed off at.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $build_dir/views/pct_top_$corner.spef
write_spef $spef.nominal
set scale [dict get {slow_1p08V_125C 1.12 typ_1p20V_25C 1.0 fast_1p32V_m40C 0.88} $corner]
exec awk -v scale=$scale {
  /^\*D_NET/ { $3 = $3 * scale; print; next }
  /^\*CAP/ { capacitance = 1; print; next }
  /^\*/ { capacitance = 0 }
  capacitance && NF >= 3 { $NF = $NF * scale }
  { print }
} $spef.nominal > $spef
file delete $spef.nominal
read_spef $spef

# functional constraints without port drivers
# A driving cell on the clock port would be counted into every arc of the model.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)

write_timing_model -library_name pct_top_$corner $build_dir/views/pct_top_$corner.lib
