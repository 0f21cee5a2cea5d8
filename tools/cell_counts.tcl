#!/usr/bin/env tclsh
# usage: cell_counts.tcl NETLIST LIBERTY...
# The netlist is the flat one written by synthesis with kept module paths, so the first part of an instance name
# is its top-level unit. Cells without a path belong to pct_top itself.

set netlist [lindex $argv 0]
set libraries [lrange $argv 1 end]

# cell kinds and areas
foreach library $libraries {
    set handle [open $library]
    set cell ""
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> cell]} {
            set kind($cell) logic
        } elseif {$cell ne "" && [regexp {^\s*area\s*:\s*([0-9.eE+-]+)} $line -> value]} {
            set area($cell) $value
        } elseif {$cell ne "" && [regexp {^\s*(ff|latch)\s*\(} $line]} {
            set kind($cell) register
        }
    }
    close $handle
}
foreach cell [array names kind] {
    if {[string match RM_* $cell]} {
        set kind($cell) macro
    } elseif {[regexp {^sg13g2_buf_} $cell]} {
        set kind($cell) buffer
    } elseif {[regexp {^sg13g2_tie} $cell]} {
        set kind($cell) tie
    } elseif {[regexp {^sg13g2_(s?lgcp)_} $cell]} {
        set kind($cell) clock_gate
    }
}

# instances by unit
set handle [open $netlist]
set units {}
set count {}
set total {}
while {[gets $handle line] >= 0} {
    if {![regexp {^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(\s*$} $line -> cell name]} {
        continue
    }
    if {![info exists kind($cell)]} {
        continue
    }
    set name [string trimleft $name \\]
    set unit pct_top
    if {[regexp {^([^./]+)[./]} $name -> prefix]} {
        set unit $prefix
    }
    if {$unit ni $units} {
        lappend units $unit
    }
    dict incr count $unit,cells
    dict incr count $unit,$kind($cell)
    if {![dict exists $total $unit]} {
        dict set total $unit 0.0
    }
    dict set total $unit [expr {[dict get $total $unit] + $area($cell)}]
}
close $handle

# table
set columns {cells register buffer tie clock_gate macro}
set format "%-22s %8s %9s %8s %6s %11s %6s %12s"
puts [format $format unit cells registers buffers ties clock_gates macros area_um2]
set sum [dict create cells 0 register 0 buffer 0 tie 0 clock_gate 0 macro 0]
foreach unit [lsort -dictionary $units] {
    set row [list $unit]
    foreach column $columns {
        set value 0
        if {[dict exists $count $unit,$column]} {
            set value [dict get $count $unit,$column]
        }
        lappend row $value
        dict incr sum $column $value
    }
    lappend row [format %.0f [dict get $total $unit]]
    puts [format $format {*}$row]
}
set row [list total]
foreach column $columns {
    lappend row [dict get $sum $column]
}
set all_area [tcl::mathop::+ {*}[dict values $total]]
lappend row [format %.0f $all_area]
puts [format $format {*}$row]
set logic [expr {[dict get $sum cells] - [dict get $sum buffer] - [dict get $sum tie]}]
puts ""
puts "logic cells (buffers and ties aside): $logic"
