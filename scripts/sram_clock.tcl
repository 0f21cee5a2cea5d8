source [file join [file dirname [info script]] .. flow setup.tcl]
source $flow_dir/corners.tcl
read_db [env_or SRAM_CLOCK_DB $build_dir/4_cts.odb]
set ::clock_tree_built 1
read_constraints

# wires
# The clock-tree database has no routes, so its wires are estimated as the clock-tree stage estimates them. A
# routed database takes sign-off's extraction, one file a corner named after the corner.
set parasitics_dir [env_or SRAM_CLOCK_PARASITICS ""]
if {$parasitics_dir eq ""} {
  estimate_parasitics -placement
} else {
  foreach scene $timing_scenes {
    read_spef -corner $scene $parasitics_dir/$scene.spef
  }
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

proc mean_arrival {pins clock scene} {
  if {![llength $pins]} {
    return ""
  }
  set times [lmap pin $pins {arrival $pin $clock $scene}]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc worst_slack_ns {args} {
  set worst ""
  foreach path_end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [$path_end slack] < $worst} {
      set worst [$path_end slack]
    }
  }
  return [expr {$worst eq "" ? "" : $worst * 1e9}]
}

# capture and launch registers of each SRAM
# Only registers on the SRAM's own clock count in the means. The front end's held write data comes from clk_reg
# flops under the crossing bound, which ignores clock latency, so their arrival says nothing about the SRAM's.
set register_cells [dict create]
foreach cell [all_registers -cells -edge_triggered] {
  if {[get_property $cell ref_name] ne $sram_master} {
    dict set register_cells [get_full_name $cell] $cell
  }
}

proc clock_pins {cells clock} {
  set pins {}
  foreach cell $cells {
    if {![dict exists $::register_cells [get_full_name $cell]]} {
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
      if {$clock in [lmap found [get_property $pin clocks] {get_name $found}]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

set lines [list [format "%-8s %-16s %9s %9s %9s %9s %11s %11s %11s" sram corner clock_pin capture launch lead \
  read_setup input_setup input_hold]]
set failures {}
dict for {role instances} [sram_instances] {
  set name [expr {$role eq "log" ? "log" : "table_$role"}]
  set cell [get_cells [[lindex $instances 0] getName]]
  set clock_pin [lindex [get_pins -of_objects $cell -filter "is_register_clock == 1"] 0]
  set clock [get_name [lindex [get_property $clock_pin clocks] 0]]
  set outputs [get_pins -of_objects $cell -filter "lib_pin_name =~ A_DOUT*"]
  set inputs {}
  foreach pattern {A_ADDR* A_DIN* A_MEN A_WEN A_REN A_BM*} {
    lappend inputs {*}[get_pins -of_objects $cell -filter "lib_pin_name =~ $pattern"]
  }
  set capture [clock_pins [get_fanout -from $outputs -endpoints_only -only_cells -flat] $clock]
  set launch [clock_pins [get_fanin -to $inputs -only_cells -flat] $clock]
  if {![llength $capture] || ![llength $launch]} {
    lappend failures "FAIL registers $name: no capture or launch register on $clock"
  }

  foreach scene $timing_scenes {
    set sram_arrival [arrival $clock_pin $clock $scene]
    set capture_mean [mean_arrival $capture $clock $scene]
    set launch_mean [mean_arrival $launch $clock $scene]
    set slacks [dict create \
      read_setup [worst_slack_ns -path_delay max -through $outputs -scenes $scene] \
      input_setup [worst_slack_ns -path_delay max -to $inputs -scenes $scene] \
      input_hold [worst_slack_ns -path_delay min -to $inputs -scenes $scene]]

    set figures [list $sram_arrival $capture_mean $launch_mean]
    lappend figures [expr {$capture_mean eq "" ? "" : $capture_mean - $sram_arrival}]
    lappend figures {*}[dict values $slacks]
    lappend lines [format "%-8s %-16s %9s %9s %9s %9s %11s %11s %11s" $name $scene \
      {*}[lmap figure $figures {if {$figure eq ""} {string cat none} else {format %.3f $figure}}]]

    dict for {kind slack} $slacks {
      if {$slack eq ""} {
        lappend failures "FAIL $kind $name $scene: no path"
      } elseif {$slack < 0} {
        lappend failures [format "FAIL %s %s %s: %.3f ns" $kind $name $scene $slack]
      }
    }
  }
}

lappend lines ""
if {[llength $failures]} {
  lappend lines {*}$failures
} else {
  lappend lines "PASS every SRAM's read capture, input setup and input hold at or above zero at both corners"
}
set report_file [env_or SRAM_CLOCK_REPORT $build_dir/reports/sram_clock_cts.txt]
file mkdir [file dirname $report_file]
set report [open $report_file w]
foreach line $lines {
  puts $report $line
  puts $line
}
close $report
exit [expr {[llength $failures] > 0}]
