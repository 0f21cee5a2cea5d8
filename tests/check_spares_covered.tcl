source flow/settings.tcl
set layout_def [expr {[info exists ::env(LAYOUT_DEF)] ? $::env(LAYOUT_DEF) : "build/pct/6_final.def"}]
set work_dir [file join [file dirname $layout_def] tests]
file mkdir $work_dir

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$sram_master.lef
read_def $layout_def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc fail {detail} {
  puts "FAIL spare_covered: $detail"
  puts "0 passed, 1 failed"
  exit 1
}

# widest Metal1 rectangle of a pin
proc widest {iterm} {
  set best {}
  foreach geometry [$iterm getGeometries] {
    set box [lindex $geometry 1]
    if {$best eq {} || [$box xMax] - [$box xMin] > [lindex $best 2] - [lindex $best 0]} {
      set best [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $best
}

# the first group's inverter and buffer, and its low tie net as the intruder
set names {}
foreach inst [$block getInsts] {
  if {[string match spare_*_inv [$inst getName]]} {
    lappend names [$inst getName]
  }
}
set names [lsort -dictionary $names]
if {[llength $names] == 0} {
  fail "no spare inverter in $layout_def"
}
set group [string range [lindex $names 0] 0 end-4]
set inverter [[$block findInst ${group}_inv] findITerm Y]
set buffer [$block findInst ${group}_buf]
set intruder [$block findNet ${group}_low_0]
if {$buffer eq "NULL" || $intruder eq "NULL" || [$intruder getWire] eq "NULL"} {
  fail "$group has no buffer or no routed low tie net"
}
set buffer [$buffer findITerm X]
if {[$inverter getNet] ne "NULL" || [$buffer getNet] ne "NULL"} {
  fail "the outputs of $group are not open"
}

# A Metal2 wire of the tie net runs the length of the inverter output, and a Via1 of it lands on the buffer output.
set encoder [odb::dbWireEncoder]
$encoder append [$intruder getWire]
lassign [widest $inverter] x0 y0 x1 y1
set x [expr {($x0 + $x1) / 10 * 5}]
$encoder newPath [$tech findLayer Metal2] ROUTED
$encoder addPoint $x $y0
$encoder addPoint $x $y1
lassign [widest $buffer] x0 y0 x1 y1
$encoder newPath [$tech findLayer Metal2] ROUTED
$encoder addPoint [expr {($x0 + $x1) / 10 * 5}] [expr {($y0 + $y1) / 10 * 5}]
$encoder addTechVia [$tech findVia Via1_YY]
$encoder end
write_def $work_dir/spare_covered.def

set ::env(LAYOUT_DEF) $work_dir/spare_covered.def
set status [catch {exec openroad -exit -no_init -no_splash scripts/check_spares.tcl 2>@1} output]
set lines [split $output \n]
set landing [lsearch -inline -regexp $lines {^FAIL landing: }]
set shorts [lsearch -inline -regexp $lines {^FAIL shorts: }]
if {$status == 0 || $landing eq "" || $shorts eq "" || [lsearch -regexp $lines "^  ${group}_inv/Y "] < 0 \
    || [lsearch -regexp $lines "^  ${group}_buf/X "] < 0} {
  puts $output
  fail "the spare check passed a layout with ${group}_inv/Y under a wire and ${group}_buf/X under a via of ${group}_low_0"
}
puts [join [lsearch -inline -all -regexp $lines {^FAIL|^  spare_}] \n]
puts "PASS spare_covered: the spare check fails on ${group}_inv/Y and ${group}_buf/X and exits non-zero"
puts "1 passed, 0 failed"
