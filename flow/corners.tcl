# fast corner for hold
# The slow libraries read at setup stay the reference for pins and functions. Each scene then takes its own pair.
read_liberty $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty $kit_dir/sg13g2_sram/lib/${sram_master}_fast_1p32V_m55C.lib
define_scene slow_1p08V_125C -liberty [list sg13g2_stdcell_slow_1p08V_125C ${sram_master}_slow_1p08V_125C]
define_scene fast_1p32V_m40C -liberty [list sg13g2_stdcell_fast_1p32V_m40C ${sram_master}_fast_1p32V_m55C]

set timing_scenes {slow_1p08V_125C fast_1p32V_m40C}

proc report_corners {file} {
  set out [open $file w]
  foreach scene $::timing_scenes {
    puts $out [format "%-16s setup %7.3f ns (total %9.3f)   hold %7.3f ns (total %9.3f)" $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
  close $out
  report_design_area >> $file
  foreach scene $::timing_scenes {
    report_clock_latency -scenes $scene -digits 3 >> $file
    report_checks -path_delay max -path_group filter_update -scenes $scene -digits 3 >> $file
  }
  report_checks -path_delay max -through [get_pins -hierarchical */A_DOUT*] -scenes slow_1p08V_125C -digits 3 >> $file
  report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $file
  foreach scene $::timing_scenes {
    report_checks -path_delay min -scenes $scene -group_path_count 3 -format end -digits 3 >> $file
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}
