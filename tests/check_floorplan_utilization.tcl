source flow/settings.tcl
set floorplan_def [expr {[info exists ::env(FLOORPLAN_DEF)] ? $::env(FLOORPLAN_DEF) : "build/pct/2_floorplan.def"}]
set placed_def [expr {[info exists ::env(PLACED_DEF)] ? $::env(PLACED_DEF) : "build/pct/3_place.def"}]
set work_dir [file join [file dirname $placed_def] tests]
file mkdir $work_dir

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$sram_master.lef
read_def $floorplan_def

# drop every tenth standard cell, as a netlist 10% smaller would
set block [ord::get_db_block]
set count 0
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [incr count] % 10 != 0} {
    continue
  }
  odb::dbInst_destroy $inst
  incr removed
}
write_def $work_dir/smaller_netlist.def

set ::env(FLOORPLAN_DEF) $work_dir/smaller_netlist.def
set ::env(PLACED_DEF) $placed_def
set status [catch {exec openroad -exit -no_init -no_splash scripts/check_floorplan.tcl 2>@1} output]
set failures [regexp -all -line {^FAIL utilization: } $output]
if {$status == 0 || $failures != 1} {
  puts $output
  puts "FAIL smaller_netlist: the floorplan check passed a floorplan with $removed cells removed"
  puts "0 passed, 1 failed"
  exit 1
}
puts [lsearch -inline -all -regexp [split $output \n] {^FAIL}]
puts "PASS smaller_netlist: the floorplan check fails on the fixed outline with $removed cells removed and exits non-zero"
puts "1 passed, 0 failed"
