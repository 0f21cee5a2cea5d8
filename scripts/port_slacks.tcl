# worst setup slack at the slow corner or hold slack at the fast corner of each port, in func, from a sign-off folder
set so $::env(SIGNOFF_OUT)
set corner $::env(CORNER)
set sram_corner [dict get {slow_1p08V_125C slow_1p08V_125C fast_1p32V_m40C fast_1p32V_m55C} $corner]
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_${corner}.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_${sram_corner}.lib
read_db $so/layout/final.odb
read_spef $so/parasitics/${corner}.spef
set ::env(MODE) func
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
source $::env(SDC_FILE)

set kind [expr {[string match slow* $corner] ? "max" : "min"}]
set out [open $::env(SLACKS) w]
foreach port [lsort [get_ports *]] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$direction ni {input output} || [string match clk_* $name] || [string match rst_* $name]} {
    continue
  }
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set worst ""
  foreach path [find_timing_paths $side $port -path_delay $kind -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [$path slack] < $worst} {
      set worst [$path slack]
    }
  }
  puts $out [format "%s\t%s\t%s" $name $direction [expr {$worst eq "" ? "none" : [format %.4f [expr {$worst * 1e9}]]}]]
}
close $out
