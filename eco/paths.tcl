source [file join [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "flow"}] setup.tcl]
source $flow_dir/corners.tcl

# worst setup and hold slack through each net that the ECO touched, on one layout in one mode
read_db $::env(PATH_DB)
set ::clock_tree_built 1
read_constraints
read_spef $::env(PATH_SPEF)

proc slack_through {net scene delay} {
  with_output_to_variable text {
    report_checks -through $net -path_delay $delay -scenes $scene -format end -digits 3
  }
  set slacks [regexp -all -inline {\s(-?[0-9]+\.[0-9]+) \((?:MET|VIOLATED)\)} $text]
  if {![llength $slacks]} {
    return none
  }
  set worst inf
  foreach {match slack} $slacks {
    set worst [expr {min($worst, $slack)}]
  }
  return [format %.3f $worst]
}

set names [open $::env(PATH_NETS)]
set out [open $::env(PATH_REPORT) w]
foreach name [split [string trim [read $names]] \n] {
  set net [get_nets -quiet [string map {\\ {}} $name]]
  foreach scene $timing_scenes {
    if {$net eq ""} {
      puts $out "$name $scene absent absent"
      continue
    }
    puts $out "$name $scene [slack_through $net $scene max] [slack_through $net $scene min]"
  }
}
close $names
close $out
