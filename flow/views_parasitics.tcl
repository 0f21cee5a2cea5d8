source [file join [file dirname [info script]] settings.tcl]
set build_dir $::env(BUILD_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2

# routed layout
# The DEF is read with the technology LEF, whose via resistances (20 ohm a cut from Via1 to Via4) are the ones that
# sign-off extracts with. The layout database holds a tenth of that, from the setRC.tcl values of the repair steps.
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$sram_master.lef
set def_file $build_dir/6_final.def
set spef_dir $build_dir/views
if {[info exists ::env(PARASITICS_DEF)]} {
  set def_file $::env(PARASITICS_DEF)
  set spef_dir $::env(PARASITICS_DIR)
}
read_def $def_file

# nominal parasitics
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set nominal_spef $spef_dir/pct_top_nominal.spef
write_spef $nominal_spef

# corners
# The kit's pattern rules are nominal only. The slow and fast views take every capacitance times 1.12 and 0.88, the
# max and min RC of sign-off, through the capacitance unit of the SPEF.
set spef_file [open $nominal_spef]
set nominal [read $spef_file]
close $spef_file
foreach {corner scale} {slow_1p08V_125C 1.12 typ_1p20V_25C 1 fast_1p32V_m40C 0.88} {
  if {![regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT $scale PF" scaled]} {
    error "$nominal_spef has no capacitance unit of 1 PF"
  }
  set spef_file [open $spef_dir/pct_top_$corner.spef w]
  puts -nonewline $spef_file $scaled
  close $spef_file
}
file delete $nominal_spef
