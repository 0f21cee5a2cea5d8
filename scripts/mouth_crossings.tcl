set settings_file [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/settings.tcl"}]
set placed_def [expr {[info exists ::env(PLACED_DEF)] ? $::env(PLACED_DEF) : "build/pct/3_place.def"}]
set report_file [expr {[info exists ::env(MOUTH_REPORT)] ? $::env(MOUTH_REPORT) : "build/pct/reports/mouth_crossings.txt"}]
source $settings_file

# A reserve other than the flow's own is only for the check's test.
if {[info exists ::env(MOUTH_ADJUSTMENT)]} {
  set route_adjustment $::env(MOUTH_ADJUSTMENT)
}

if {![file readable $placed_def]} {
  puts "FAIL mouth: cannot read $placed_def"
  exit 1
}
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$sram_master.lef
read_def $placed_def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# mouth of the band
# The band lies between the south edge of table 1 and the north edge of table 2, and its mouth is the west end of
# the four tables.
set tables [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master && [regexp {u_trigger\W*(\d+)\W} [$inst getName] -> channel]} {
    dict set tables $channel [$inst getBBox]
  }
}
if {[dict size $tables] != 4} {
  puts "FAIL mouth: found [dict size $tables] table SRAMs in $placed_def"
  exit 1
}
set mouth_x [tcl::mathfunc::min {*}[lmap box [dict values $tables] {$box xMin}]]
set band_bottom [[dict get $tables 2] yMax]
set band_top [[dict get $tables 1] yMin]
set report [open $report_file w]
proc say {line} {
  puts $line
  puts $::report $line
}
say [format "mouth at x %.2f um, band from y %.2f to %.2f um (%.2f um)" [expr {double($mouth_x) / $dbu}] \
  [expr {double($band_bottom) / $dbu}] [expr {double($band_top) / $dbu}] [expr {double($band_top - $band_bottom) / $dbu}]]

# horizontal tracks at the mouth
# A track counts where no supply wire on its layer comes within a spacing of it at the mouth, and the router keeps
# the layer's reserve of what is left.
set tracks 0.0
foreach {layer_name adjustment} $route_adjustment {
  set layer [$tech findLayer $layer_name]
  if {[$layer getDirection] ne "HORIZONTAL"} {
    continue
  }
  set grid [$block findTrackGrid $layer]
  set clearance [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
  set supply {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box getTechLayer] eq $layer && [$box xMin] <= $mouth_x && [$box xMax] >= $mouth_x} {
          lappend supply [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
        }
      }
    }
  }
  set all 0
  set free 0
  foreach y [$grid getGridY] {
    if {$y <= $band_bottom || $y >= $band_top} {
      continue
    }
    incr all
    set blocked 0
    foreach span $supply {
      if {$y > [lindex $span 0] && $y < [lindex $span 1]} {
        set blocked 1
        break
      }
    }
    if {!$blocked} {
      incr free
    }
  }
  set usable [expr {floor($free * (1.0 - $adjustment))}]
  set tracks [expr {$tracks + $usable}]
  say [format "%s: %d tracks, %d clear of supply wires, %.0f after the %.2f reserve" $layer_name $all $free $usable $adjustment]
}

# units
# Buffers that placement and repair added belong to no unit, so a net through them is traced to the cells that
# drive and load it.
proc base_unit {inst} {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^(u_[A-Za-z0-9_]+(\[\d+\])?)\.} $name -> unit]} {
    return $unit
  }
  if {[string match spare_* $name]} {
    return spare
  }
  if {![regexp {^_\d+_$} $name] && [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
    return buffer
  }
  return top
}

proc buffer_pins {inst} {
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    } elseif {[$iterm isInputSignal]} {
      set input [$iterm getNet]
    }
  }
  return [list $input $output]
}

proc source_unit {net depth} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set unit [base_unit $inst]
      if {$unit eq "buffer" && $depth < 50} {
        set input [lindex [buffer_pins $inst] 0]
        if {$input ne ""} {
          return [source_unit $input [expr {$depth + 1}]]
        }
      }
      return $unit
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    return pins
  }
  return none
}

proc sink_units {iterm depth} {
  set inst [$iterm getInst]
  set unit [base_unit $inst]
  if {$unit ne "buffer" || $depth >= 50} {
    return [list $unit]
  }
  set output [lindex [buffer_pins $inst] 1]
  if {$output eq ""} {
    return {}
  }
  set units {}
  foreach load [$output getITerms] {
    if {[$load isInputSignal]} {
      lappend units {*}[sink_units $load [expr {$depth + 1}]]
    }
  }
  if {[llength [$output getBTerms]] > 0} {
    lappend units pins
  }
  return [lsort -unique $units]
}

# side of a pin
proc side {x y} {
  if {$x < $::mouth_x} {
    return west
  }
  if {$y >= $::band_bottom && $y <= $::band_top} {
    return band
  }
  return channel
}

# The pins of tables 1 and 2 lie on their edges toward the band, so an SRAM pin counts in the region that it faces.
proc iterm_side {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      set box [$inst getBBox]
      set y [expr {$y - [$box yMin] < [$box yMax] - $y ? [$box yMin] - 1 : [$box yMax] + 1}]
      return [side $x $y]
    }
  }
  set box [$inst getBBox]
  return [side [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# nets at the mouth
# A net crosses when it has pins both west of the mouth and east of it. The nets between the band and the outer
# channels have none west, but they turn round the tables' west ends and enter the band by its mouth as well.
set crossing 0
set turning 0
set east_parts [dict create band 0 channel 0 both 0]
set pairs [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set sides [dict create]
  set driver_side ""
  foreach iterm [$net getITerms] {
    set where [iterm_side $iterm]
    dict lappend sides $where $iterm
    if {[$iterm isOutputSignal]} {
      set driver_side $where
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set where [side [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    dict lappend sides $where $bterm
    if {[$bterm getIoType] eq "INPUT"} {
      set driver_side $where
    }
  }
  set west [dict exists $sides west]
  set band [dict exists $sides band]
  set channel [dict exists $sides channel]
  if {$west && ($band || $channel)} {
    incr crossing
    set part [expr {$band && $channel ? "both" : ($band ? "band" : "channel")}]
    dict incr east_parts $part
  } elseif {$band && $channel} {
    incr turning
  } else {
    continue
  }

  # units joined, seen from the driver across to the far side
  set from [source_unit $net 0]
  set far {}
  dict for {where terms} $sides {
    if {$where eq $driver_side} {
      continue
    }
    foreach term $terms {
      if {[string match *dbBTerm* $term]} {
        lappend far pins
      } elseif {[$term isInputSignal]} {
        lappend far {*}[sink_units $term 0]
      }
    }
  }
  set far [lsort -unique $far]
  if {[llength $far] == 0} {
    set far $from
  }
  set kind [expr {$west ? "crossing" : "turning"}]
  dict incr pairs [list $kind $from [join $far ,]]
}

# report
set mouth_nets [expr {[dict get $east_parts band] + [dict get $east_parts both] + $turning}]
say [format "nets crossing the mouth line: %d (east part in the band %d, in the outer channels %d, in both %d)" \
  $crossing [dict get $east_parts band] [dict get $east_parts channel] [dict get $east_parts both]]
say "nets between the band and the outer channels: $turning"
say "nets entering the band by its mouth: $mouth_nets"
say ""
say [format "%-9s %6s  %-16s %s" kind nets from to]
set rows {}
dict for {key count} $pairs {
  lappend rows [list {*}$key $count]
}
set rest 0
foreach row [lsort -integer -decreasing -index 3 $rows] {
  lassign $row kind from to count
  if {$count < 3} {
    incr rest $count
    continue
  }
  say [format "%-9s %6d  %-16s %s" $kind $count $from $to]
}
say "and $rest nets in pairs of fewer than 3"
say ""

set verdict [expr {$mouth_nets <= $tracks ? "PASS" : "FAIL"}]
say [format "%s mouth: %d nets enter the band against %.0f horizontal tracks" $verdict $mouth_nets $tracks]
close $report
exit [expr {$verdict ne "PASS"}]
