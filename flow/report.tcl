estimate_parasitics -placement
set report_file $build_dir/reports/place_timing.rpt

# filter update group
if {[lsearch [sta::path_group_names] filter_update] < 0} {
  error "the constraints define no filter_update path group"
}

# worst paths at the slow corner
report_units > $report_file
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $report_file
report_checks -path_delay max -path_group filter_update -group_path_count 3 -digits 3 >> $report_file
report_checks -path_delay min -group_path_count 1 -digits 3 >> $report_file
report_tns -digits 3 >> $report_file
report_wns -digits 3 >> $report_file
report_worst_slack -max -digits 3 >> $report_file
report_worst_slack -min -digits 3 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
report_design_area >> $report_file

# congestion estimate
global_route -allow_congestion -congestion_report_file $build_dir/reports/place_congestion.rpt -verbose

# SRAM read capture and channel contents
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set srams [sram_instances]
set sram_report [open $build_dir/reports/place_sram.rpt w]
dict for {role inst} $srams {
  set farthest 0.0
  set farthest_pin ""
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
        lassign [[$load getInst] getLocation] x y
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
        if {$distance > $farthest} {
          set farthest $distance
          set farthest_pin [[$iterm getMTerm] getName]
        }
      }
    }
  }
  puts $sram_report [format "SRAM %s: farthest A_DOUT load %.1f um (%s)" $role $farthest $farthest_pin]
}

set sram_nets [dict create]
dict for {role inst} $srams {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set sram_nets [[$iterm getNet] getName] 1
    }
  }
}
foreach {name upper lower} [list upper 0 1 lower 2 3] {
  lassign [box_microns [dict get $srams $upper]] x0 y_top
  lassign [box_microns [dict get $srams $lower]] - - - y_bottom
  set cells 0
  set sram_cells 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    lassign [box_microns $inst] cx0 cy0 cx1 cy1
    if {$cx0 < $x0 || $cy0 < $y_bottom || $cy1 > $y_top} {
      continue
    }
    incr cells
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [dict exists $sram_nets [[$iterm getNet] getName]]} {
        incr sram_cells
        break
      }
    }
  }
  puts $sram_report "$name channel: $cells cells, $sram_cells of them on an SRAM net"
}
close $sram_report
