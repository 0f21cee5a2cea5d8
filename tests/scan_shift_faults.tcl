# usage: tclsh tests/scan_shift_faults.tcl NETLIST STITCH_REPORT WORK_DIR

lassign $argv netlist report work_dir
file mkdir $work_dir

proc finish {good line} {
  puts "[expr {$good ? "PASS" : "FAIL"}] scan_shift_faults: $line"
  puts "[expr {$good ? 1 : 0}] passed, [expr {$good ? 0 : 1}] failed"
  exit [expr {!$good}]
}

if {[catch {
  set handle [open $netlist]
  set text [read $handle]
  close $handle
  set handle [open $report]
  set stitched [read $handle]
  close $handle
} message]} {
  finish 0 "cannot read the inputs: $message"
}

# chains 2 and 3 swapped at their outputs
set text [string map {scan_out[2] scan_out[3] scan_out[3] scan_out[2]} $text]

# chain 5 broken at its first flop
if {![regexp -line {^chain 5 \S+ \d+ flops from (\S+) to} $stitched -> first]} {
  finish 0 "the stitch report has no chain 5"
}
set first [string map {\\ {}} $first]
set pattern "(\\\\[string map {[ \\\[ ] \\\] . \\. $ \\$} $first]\\s*\\(\[^;\]*?\\.SCD\\()\[^)\]*(\\))"
if {[regsub $pattern $text {\11'b0\2} text] != 1} {
  finish 0 "no scan input of $first in $netlist"
}

set faulty $work_dir/scan_faults.v
set handle [open $faulty w]
puts -nonewline $handle $text
close $handle
unset text

set make [expr {[info exists ::env(MAKE)] ? $::env(MAKE) : "make"}]
set status [catch {exec $make -s scan-shift GATE_NETLIST=$faulty CHECKS=$work_dir/scan_faults 2>@1} output]
puts [join [lsearch -all -inline -regexp [split $output \n] {^(PASS|FAIL) }] \n]

set expected_failures {{chain 2 shift} {chain 3 shift} {chain 5 shift} {chain 5 order}}
set missing {}
foreach expected $expected_failures {
  if {![regexp -line "^FAIL $expected:" $output]} {
    lappend missing $expected
  }
}
set unexpected [lsearch -all -inline -regexp [split $output \n] {^FAIL chain [01467] shift}]
if {$status == 0} {
  finish 0 "the check passed a netlist with swapped and broken chains"
}
if {[llength $missing] || [llength $unexpected]} {
  finish 0 "missing failures: [join $missing {, }]; unexpected: [join $unexpected {, }]"
}
finish 1 "the check fails on swapped chains 2 and 3 and on broken chain 5, and exits non-zero"
