#!/usr/bin/env tclsh
# usage: eqcheck.tcl NETLIST STAGES WORK [scan]
# The checker refuses paths through a link and inputs in its own folder, so it runs in the resolved WORK
# folder with its inputs copied into WORK/in.

lassign $argv netlist stages work scan
set root [pwd]
set work [file normalize $work]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set libraries [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib]

file delete -force $work
file mkdir $work/in
file copy $stages $work/in/stages

# reference from the RTL
set reference [list gatesyn ref --top pct_top -I rtl -G LANES=$::env(LANES) -o $work/in/ref.v \
    --findings $work/in/ref.findings]
foreach library $libraries {
    lappend reference --lib $library
}
if {$scan eq "scan"} {
    lappend reference --remove-port scan_out
}
exec {*}$reference {*}$::env(RTL_FILES) >& $work/ref.log

# An x or an open case in the RTL may take any value in the netlist.
set golden_x free
set handle [open $work/in/ref.findings]
foreach line [split [read $handle] \n] {
    if {[lindex $line 0] in {x undriven full_case parallel_case}} {
        puts "eqcheck: the reference has $line"
        set golden_x dont_care
    }
}
close $handle

# netlist
# Scan chains are compared in functional mode, so scan_out leaves the netlist as it leaves the reference.
set handle [open $netlist]
set text [read $handle]
close $handle
if {$scan eq "scan"} {
    regexp {module\s+pct_top\s*\(([^;]*)\);} $text header ports
    set kept [lsearch -all -inline -not -regexp [split $ports ,] {^\s*scan_out\s*$}]
    set text [string map [list $header "module pct_top ([join $kept ,]);"] $text]
    regsub {\moutput(\s+\[7:0\])?\s+scan_out\s*;} $text {wire\1 scan_out;} text
}
set handle [open $work/in/net.v w]
puts -nonewline $handle $text
close $handle

# job
set handle [open $root/tools/eqcheck.yaml]
set job [read $handle]
close $handle
set constants ""
if {$scan eq "scan"} {
    set constants "constants: {scan_en: 0}"
}
set quoted [lmap library $libraries {string cat ' $library '}]
set job [string map [list @LIBERTY@ [join $quoted ", "] @GOLDEN_X@ $golden_x @THREADS@ $::env(THREADS) \
    @CONSTANTS@ $constants] $job]
set handle [open $work/job.yaml w]
puts -nonewline $handle $job
close $handle

cd $work
set status 0
if {[catch {exec eqcheck --config job.yaml >& eqcheck.log} message options]} {
    set status 5
    lassign [dict get $options -errorcode] kind process code
    if {$kind eq "CHILDSTATUS"} {
        set status $code
    }
    puts $message
}
set handle [open eqcheck.log]
foreach line [split [read $handle] \n] {
    if {[string match *Verdict:* $line]} {
        puts [string range $line [string first Verdict: $line] end]
    }
}
close $handle
exit $status
