source [file join [file dirname [info script]] .. flow settings.tcl]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$sram_master.lef
read_def $::env(DEF_FILE)

# the die, 800 pixels wide
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
set scale [expr {800 / $width}]
save_image -area [list 0 0 $width $height] -width 800 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Misc/Instances/Names false} \
  -display_option {Misc/Instances/Pins false} \
  $::env(IMAGE_FILE)

# a square around each listed cell, as drawing commands for the image
# The lists of added and of spare cells give an instance and its master first on each cell's line.
set cells [open $::env(CELL_LIST)]
set marks [open $::env(MARK_FILE) w]
foreach line [split [read $cells] \n] {
  set words [regexp -inline -all {\S+} $line]
  if {[llength $words] < 2 || ![string match sg13g2_* [lindex $words 1]]} {
    continue
  }
  set inst [$block findInst [lindex $words 0]]
  if {$inst eq "NULL"} {
    error "[lindex $words 0] is not in $::env(DEF_FILE)"
  }
  set box [$inst getBBox]
  set x [expr {round(([$box xMin] + [$box xMax]) / 2.0 / $dbu * $scale)}]
  set y [expr {round(($height - ([$box yMin] + [$box yMax]) / 2.0 / $dbu) * $scale)}]
  puts $marks "rectangle [expr {$x - 3}],[expr {$y - 3}] [expr {$x + 3}],[expr {$y + 3}]"
}
close $cells
close $marks
