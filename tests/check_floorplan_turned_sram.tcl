source flow/settings.tcl
set floorplan_def [expr {[info exists ::env(FLOORPLAN_DEF)] ? $::env(FLOORPLAN_DEF) : "build/pct/2_floorplan.def"}]
set placed_def [expr {[info exists ::env(PLACED_DEF)] ? $::env(PLACED_DEF) : "build/pct/3_place.def"}]
set work_dir [file join [file dirname $placed_def] tests]
file mkdir $work_dir

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$sram_master.lef
read_def $placed_def

# turn table 1 in place, so that its pins face the band
set turned {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master && [regexp {u_trigger\W*1\W} [$inst getName]]} {
    set turned $inst
  }
}
if {$turned eq ""} {
  puts "FAIL turned_sram: no table 1 SRAM in $placed_def"
  puts "0 passed, 1 failed"
  exit 1
}
set before [$turned getBBox]
set before_x [$before xMin]
set before_y [$before yMin]
$turned setPlacementStatus PLACED
$turned setOrient R180
lassign [$turned getLocation] x y
set after [$turned getBBox]
$turned setLocation [expr {$x + $before_x - [$after xMin]}] [expr {$y + $before_y - [$after yMin]}]
$turned setPlacementStatus FIRM
write_def $work_dir/turned_sram.def

set ::env(FLOORPLAN_DEF) $floorplan_def
set ::env(PLACED_DEF) $work_dir/turned_sram.def
set status [catch {exec openroad -exit -no_init -no_splash scripts/check_floorplan.tcl 2>@1} output]
set failures [regexp -all -line {^FAIL macro_orientation: SRAM 1 is R180} $output]
if {$status == 0 || $failures != 1} {
  puts $output
  puts "FAIL turned_sram: the floorplan check passed a turned SRAM"
  puts "0 passed, 1 failed"
  exit 1
}
puts [lsearch -inline -all -regexp [split $output \n] {^FAIL}]
puts "PASS turned_sram: the floorplan check fails on a turned SRAM and exits non-zero"
puts "1 passed, 0 failed"
