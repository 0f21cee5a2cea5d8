source [file join [file dirname [info script]] .. flow setup.tcl]
source $flow_dir/corners.tcl
read_db [env_or ROUTED_DB $build_dir/6_final.odb]
set ::clock_tree_built 1
read_constraints
read_spef [env_or ROUTED_SPEF $build_dir/6_final.spef]

# clock pins by clock
# Registers are the sinks that the tree balances. The SRAM clock pins are listed apart, with their offset from
# the registers' mean.
set sram_pins [dict create]
set sram_names {}
dict for {role inst} [sram_instances] {
  dict set sram_pins $role [lindex [get_pins -of_objects [get_cells [$inst getName]] -filter "is_register_clock == 1"] 0]
  lappend sram_names [get_full_name [get_cells [$inst getName]]]
}
set registers [dict create]
foreach clock [all_clocks] {
  set pins {}
  foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    if {[get_full_name [get_cells -of_objects $pin]] ni $sram_names} {
      lappend pins $pin
    }
  }
  dict set registers [get_name $clock] $pins
}

# arrival midway between early and late, as port budgets count it
proc arrival {pin clock scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no rising arrival of $clock at [get_full_name $pin] in $scene"
  }
  return [expr {($early + $late) / 2.0}]
}

set report_file [env_or CLOCK_REPORT $build_dir/reports/clock_report.txt]
set clock_spread_limit [env_or CLOCK_SPREAD_LIMIT $clock_spread_limit]
set report [open $report_file w]
puts $report [format "%-9s %-16s %9s %9s %9s %9s %9s" clock corner registers earliest latest mean spread]
set means [dict create]
set verdicts {}
dict for {clock pins} $registers {
  foreach scene $timing_scenes {
    set times [lmap pin $pins {arrival $pin $clock $scene}]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    dict set means $clock $scene $mean
    puts $report [format "%-9s %-16s %9d %9.3f %9.3f %9.3f %9.3f" $clock $scene [llength $times] \
      $earliest $latest $mean [expr {$latest - $earliest}]]
    lappend verdicts [list $clock $scene [expr {$latest - $earliest}]]
  }
}

puts $report ""
foreach verdict $verdicts {
  lassign $verdict clock scene spread
  set result [expr {$spread <= $clock_spread_limit ? "PASS" : "FAIL"}]
  puts $report [format "%s spread %s %s: %.3f ns, limit %.3f ns" $result $clock $scene $spread $clock_spread_limit]
}

puts $report ""
puts $report [format "%-9s %-16s %9s %9s %9s" sram corner clock arrival offset]
dict for {role pin} $sram_pins {
  set clock [get_name [lindex [get_property $pin clocks] 0]]
  foreach scene $timing_scenes {
    set time [arrival $pin $clock $scene]
    puts $report [format "%-9s %-16s %9s %9.3f %9.3f" $role $scene $clock $time \
      [expr {$time - [dict get $means $clock $scene]}]]
  }
}
puts $report ""

# largest leaf slew of each clock
# The slews print as fast:slow, since the fast and slow corners are the ones loaded.
dict for {clock pins} $registers {
  set fast_slew 0.0
  set slow_slew 0.0
  foreach pin $pins {
    with_output_to_variable text {sta::report_slews $pin}
    foreach {match fast slow} [regexp -all -inline {([0-9.]+):([0-9.]+)} $text] {
      set fast_slew [expr {max($fast_slew, $fast)}]
      set slow_slew [expr {max($slow_slew, $slow)}]
    }
  }
  puts $report [format "largest %s leaf slew: %.0f ps at the slow corner, %.0f ps at the fast corner" \
    $clock [expr {1000 * $slow_slew}] [expr {1000 * $fast_slew}]]
}
puts $report ""
close $report

foreach scene $timing_scenes {
  report_clock_skew -scenes $scene -digits 3 >> $report_file
}
