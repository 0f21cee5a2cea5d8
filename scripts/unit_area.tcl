# usage: DEF_FILE=layout.def openroad -exit -no_init -no_splash scripts/unit_area.tcl
source [file join [file dirname [info script]] .. flow settings.tcl]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$sram_master.lef
read_def -continue_on_errors $::env(DEF_FILE)

# cells by top-level unit
# Fillers are left out. Synthesis names the cells of pct_top itself by number alone. Cells that the layout added
# (tree, repair, hold, tie and port buffers) are counted under their own row, and the SRAMs apart from the standard
# cells.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set units {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {$master_name in $filler_cells} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set name [string map {\\ {}} [$inst getName]]
  if {[$master isBlock]} {
    set unit SRAM
  } elseif {[regexp {^(u_[a-z_]+(\[[0-9]+\])?)[./]} $name -> unit]} {
  } elseif {[regexp {^_[0-9]+_$} $name]} {
    set unit pct_top
  } else {
    set unit layout
  }
  if {![dict exists $units $unit]} {
    dict set units $unit [list 0 0 0.0]
  }
  lassign [dict get $units $unit] cells registers total
  incr cells
  if {[regexp {^sg13g2_s?df} $master_name]} {
    incr registers
  }
  dict set units $unit [list $cells $registers [expr {$total + $area}]]
}

puts [format "%-14s %8s %10s %12s" unit cells registers area_um2]
set sums {0 0 0.0}
foreach unit [lsort [dict keys $units]] {
  lassign [dict get $units $unit] cells registers total
  puts [format "%-14s %8d %10d %12.0f" $unit $cells $registers $total]
  if {$unit ne "SRAM"} {
    set sums [list [expr {[lindex $sums 0] + $cells}] [expr {[lindex $sums 1] + $registers}] [expr {[lindex $sums 2] + $total}]]
  }
}
puts [format "%-14s %8d %10d %12.0f" "standard cells" {*}$sums]
