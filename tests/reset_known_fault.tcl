# usage: tclsh tests/reset_known_fault.tcl NETLIST WORK_DIR

lassign $argv netlist work_dir
file mkdir $work_dir

proc finish {good line} {
  puts "[expr {$good ? "PASS" : "FAIL"}] reset_known_fault: $line"
  puts "[expr {$good ? 1 : 0}] passed, [expr {$good ? 0 : 1}] failed"
  exit [expr {!$good}]
}

if {[catch {
  set handle [open $netlist]
  set text [read $handle]
  close $handle
} message]} {
  finish 0 "cannot read $netlist: $message"
}

# drivers by net
proc net_name {text} {
  return [string trim [string trimleft [string trim $text] \\]]
}
set driver [dict create]
set aliases [dict create]
foreach statement [split $text \;] {
  set statement [string trim $statement]
  if {[regexp {^assign\s+(.+?)\s*=\s*(.+)$} $statement -> target source]} {
    dict set aliases [net_name $target] [net_name $source]
    continue
  }
  if {![regexp {^(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*)\)$} $statement -> cell name connections]} {
    continue
  }
  set pins [dict create]
  foreach {- pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $connections] {
    dict set pins $pin [net_name $net]
  }
  foreach output {Q X Y} {
    if {[dict exists $pins $output]} {
      dict set driver [dict get $pins $output] [list $cell $statement $pins]
    }
  }
}

# back from the port through buffers to the register
set net {trig_pulse[0]}
set register ""
for {set depth 0} {$depth < 10} {incr depth} {
  if {[dict exists $aliases $net]} {
    set net [dict get $aliases $net]
    continue
  }
  if {![dict exists $driver $net]} {
    break
  }
  lassign [dict get $driver $net] cell statement pins
  if {[dict exists $pins RESET_B]} {
    set register [list $statement $pins]
    break
  }
  if {![regexp {^sg13g2_(buf|dlygate)} $cell] || ![dict exists $pins A]} {
    break
  }
  set net [dict get $pins A]
}
if {$register eq ""} {
  finish 0 "no register drives trig_pulse\[0\] in $netlist"
}

lassign $register statement pins
set q [dict get $pins Q]
set held [regsub {\.RESET_B\([^)]*\)} $statement {.RESET_B(1'b1)} statement]
set held [expr {$held + [regsub {\.D\([^)]*\)} $statement ".D([expr {[string match {*[][.$]*} $q] ? "\\$q " : $q}])" statement]}]
if {$held != 2} {
  finish 0 "cannot rewrite the register behind trig_pulse\[0\]"
}
set old [lindex $register 0]
set start [string first $old $text]
set text [string replace $text $start [expr {$start + [string length $old] - 1}] $statement]

set faulty $work_dir/reset_fault.v
set handle [open $faulty w]
puts -nonewline $handle $text
close $handle
unset text

set make [expr {[info exists ::env(MAKE)] ? $::env(MAKE) : "make"}]
set status [catch {exec $make -s reset-known GATE_NETLIST=$faulty CHECKS=$work_dir/reset_fault 2>@1} output]
puts [join [lsearch -all -inline -regexp [split $output \n] {^(PASS|FAIL) }] \n]
if {$status == 0} {
  finish 0 "the check passed a netlist whose trig_pulse register has no reset"
}
if {![regexp -line {^FAIL trig_pulse: unknown} $output] || [regexp -line {^FAIL (m_axis_tvalid|reg_ack)} $output]} {
  finish 0 "the check failed, but not on trig_pulse alone"
}
finish 1 "the check fails on trig_pulse with its register's reset removed, and exits non-zero"
