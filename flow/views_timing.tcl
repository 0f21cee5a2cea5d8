source [file join [file dirname [info script]] settings.tcl]
set build_dir $::env(BUILD_DIR)
set corner $::env(CORNER)
set views_dir $build_dir/views
if {[info exists ::env(VIEWS_DIR)]} {
  set views_dir $::env(VIEWS_DIR)
}

# this corner's libraries alone
# The cells are timed with the platform's Liberty, which sign-off reads. The later revision in the kit's libs.ref,
# which the layout steps read, is about 2% slower and put the slow model's clk_core minimum period 150 ps above
# sign-off's. The SRAM view is the kit's, since the platform's copy gives its pin limit in farads. The SRAM has no
# Liberty at -40 C, so its -55 C view stands in at the fast corner.
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram_master}_[string map {m40C m55C} $corner].lib
read_db $build_dir/6_final.odb
read_spef $views_dir/pct_top_$corner.spef

# functional constraints without port drivers
# A driving cell on the clock port would be counted into every arc of the model.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)

write_timing_model -library_name pct_top_$corner $views_dir/pct_top_$corner.lib
