set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tie_loads 8
set tie_kinds {0 {low sg13g2_tielo L_LO} 1 {high sg13g2_tiehi L_HI}}

proc master_of {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no master $name"
  }
  return $master
}

proc master_area {name} {
  set master [master_of $name]
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

# one group
set levels [dict create 0 0 1 0]
set gate_area 0.0
foreach {kind master_name tied} $spare_kinds {
  set gate_area [expr {$gate_area + [master_area $master_name]}]
  foreach {pin level} $tied {
    dict incr levels $level
  }
}
set ties {}
dict for {level count} $levels {
  for {set index 0} {$index * $tie_loads < $count} {incr index} {
    lappend ties [list $level $index]
  }
}
set tie_area 0.0
foreach tie $ties {
  set tie_area [expr {$tie_area + [master_area [lindex [dict get $tie_kinds [lindex $tie 0]] 1]]}]
}
set group_area [expr {$gate_area + $tie_area}]
set groups [expr {int($spare_area / $group_area)}]
puts [format "spares: a group is %d cells of %.2f um2 and %d ties of %.2f um2, so %d groups take %.2f um2 of %.0f um2" \
  [expr {[llength $spare_kinds] / 3}] $gate_area [llength $ties] $tie_area $groups [expr {$groups * $group_area}] $spare_area]

# cells by unit
# The cells of pct_top itself, named by number alone, belong to no unit and share no groups with the units.
set unit_cells [dict create]
set top_cells {}
set reg_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[regexp {^(u_[a-z_]+(\[[0-9]+\])?)[./]} [string map {\\ {}} [$inst getName]] -> unit]} {
    dict lappend unit_cells $unit $point
  } elseif {![string match sg13g2_tie* [$master getName]]} {
    lappend top_cells $point
  }
  if {[is_scan_flop $inst] && [clock_port [$inst findITerm CLK]] eq "clk_reg"} {
    lappend reg_flops $point
  }
}
set total 0
dict for {unit points} $unit_cells {
  incr total [llength $points]
}

# groups by largest remainder
set unit_groups [dict create]
set remainders {}
set given 0
dict for {unit points} $unit_cells {
  set share [expr {double($groups) * [llength $points] / $total}]
  dict set unit_groups $unit [expr {int($share)}]
  incr given [expr {int($share)}]
  lappend remainders [list $unit [expr {$share - int($share)}]]
}
foreach item [lrange [lsort -real -decreasing -index 1 $remainders] 0 [expr {$groups - $given - 1}]] {
  dict incr unit_groups [lindex $item 0]
}

# groups beyond the shares
# The top level's own cells and the flops on clk_reg count as units here.
dict set unit_cells pct_top $top_cells
dict set unit_cells clk_reg $reg_flops
dict for {unit count} $spare_extra_groups {
  if {![dict exists $unit_cells $unit] || [llength [dict get $unit_cells $unit]] == 0} {
    error "spares: no cells of $unit for its groups"
  }
  dict incr unit_groups $unit $count
  incr groups $count
}

# targets
# The unit's cells are cut west to east into one slice a group, and each slice's median starts up to 20 rounds of
# k-medians, which pull each group into a cluster of its unit's cells even where the unit is split in two.
proc median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

set targets {}
foreach unit [concat [lsort -dictionary [dict keys [dict remove $unit_groups pct_top clk_reg]]] pct_top clk_reg] {
  set count [dict get $unit_groups $unit]
  set points [lsort -integer -index 0 [dict get $unit_cells $unit]]
  set centres {}
  for {set slice 0} {$slice < $count} {incr slice} {
    set part [lrange $points [expr {$slice * [llength $points] / $count}] [expr {($slice + 1) * [llength $points] / $count - 1}]]
    lappend centres [list [median [lmap point $part {lindex $point 0}]] [median [lmap point $part {lindex $point 1}]]]
  }
  for {set round 0} {$round < 20 && $count > 1} {incr round} {
    set members [lrepeat $count {}]
    foreach point $points {
      lassign $point x y
      set nearest 0
      set nearest_distance inf
      set index 0
      foreach centre $centres {
        set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
        if {$distance < $nearest_distance} {
          set nearest $index
          set nearest_distance $distance
        }
        incr index
      }
      lset members $nearest end+1 $point
    }
    set moved {}
    foreach cluster $members centre $centres {
      lappend moved [expr {[llength $cluster] ? [list [median [lmap point $cluster {lindex $point 0}]] \
        [median [lmap point $cluster {lindex $point 1}]]] : $centre}]
    }
    if {$moved eq $centres} {
      break
    }
    set centres $moved
  }
  foreach centre $centres {
    lappend targets [list $unit {*}$centre]
  }
}

# space already taken
set taken {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# rows
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}

# cells of a group in row order, ties in the middle
set order {}
foreach {kind master_name tied} $spare_kinds {
  lappend order [list $kind $master_name]
}
set middle [expr {[llength $order] / 2}]
set tie_cells [lmap tie $ties {
  lassign $tie level index
  lassign [dict get $tie_kinds $level] word master_name
  list tie_${word}_$index $master_name
}]
set order [concat [lrange $order 0 $middle-1] $tie_cells [lrange $order $middle end]]
set group_width 0
foreach cell $order {
  incr group_width [[master_of [lindex $cell 1]] getWidth]
}

# nearest free run of a row that holds the group
proc free_spot {target_x target_y} {
  set best {}
  set best_cost inf
  set by_distance {}
  foreach row $::rows {
    lassign $row y0 y1
    lappend by_distance [list [expr {abs(($y0 + $y1) / 2 - $target_y)}] $row]
  }
  foreach item [lsort -integer -index 0 $by_distance] {
    lassign $item row_cost row
    if {$row_cost >= $best_cost} {
      break
    }
    lassign $row y0 y1 x0 x1 orient site
    set runs [list [list $x0 $x1]]
    foreach box $::taken {
      lassign $box box_x0 box_y0 box_x1 box_y1
      if {$box_y1 <= $y0 || $box_y0 >= $y1} {
        continue
      }
      set cut {}
      foreach run $runs {
        lassign $run run_x0 run_x1
        if {$box_x1 <= $run_x0 || $box_x0 >= $run_x1} {
          lappend cut $run
          continue
        }
        if {$run_x0 < $box_x0} {
          lappend cut [list $run_x0 $box_x0]
        }
        if {$run_x1 > $box_x1} {
          lappend cut [list $box_x1 $run_x1]
        }
      }
      set runs $cut
    }
    foreach run $runs {
      lassign $run run_x0 run_x1
      set first [expr {$x0 + int(ceil(double($run_x0 - $x0) / $site)) * $site}]
      set last [expr {$x0 + int(floor(double($run_x1 - $::group_width - $x0) / $site)) * $site}]
      if {$last < $first} {
        continue
      }
      set x [expr {$x0 + round(double($target_x - $::group_width / 2 - $x0) / $site) * $site}]
      set x [expr {max($first, min($last, $x))}]
      set cost [expr {$row_cost + abs($x + $::group_width / 2 - $target_x)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $x $y0 $y1 $orient]
      }
    }
  }
  if {$best eq {}} {
    error "spares: no free run of a row holds a group of [expr {double($::group_width) / $::dbu}] um"
  }
  return $best
}

# groups
set clock_nets [dict create]
foreach clock {clk_core clk_reg} {
  dict set clock_nets $clock [[[$block findBTerm $clock] getNet] getName]
}
set scan_enable_net [[[$block findBTerm scan_en] getNet] getName]
set kept_cells {}
set kept_nets {}
set unit_places [dict create]
set report [open $build_dir/reports/spare_cells.txt w]
puts $report "spare cells, written by flow/spares.tcl after the first global placement"
puts $report [format "%d groups of %.2f um2, %.2f um2 in all" $groups $group_area [expr {$groups * $group_area}]]
puts $report "instance master x_um y_um unit"
set group 0
foreach target $targets {
  lassign $target unit target_x target_y
  set prefix [format spare_%02d $group]

  foreach tie $ties {
    lassign $tie level index
    lassign [dict get $tie_kinds $level] word master_name pin
    make_net ${prefix}_${word}_$index
    make_instance ${prefix}_tie_${word}_$index $master_name
    connect_pin ${prefix}_${word}_$index ${prefix}_tie_${word}_$index/$pin
    lappend kept_nets ${prefix}_${word}_$index
    lappend kept_cells ${prefix}_tie_${word}_$index
  }
  set loads [dict create 0 0 1 0]
  foreach {kind master_name tied} $spare_kinds {
    make_instance ${prefix}_$kind $master_name
    foreach {pin level} $tied {
      set index [expr {[dict get $loads $level] / $tie_loads}]
      connect_pin ${prefix}_[lindex [dict get $tie_kinds $level] 0]_$index ${prefix}_$kind/$pin
      dict incr loads $level
    }
    if {$kind eq "flop"} {
      connect_pin [dict get $clock_nets [expr {$unit eq "clk_reg" ? "clk_reg" : "clk_core"}]] ${prefix}_$kind/CLK
      connect_pin $scan_enable_net ${prefix}_$kind/SCE
    } else {
      lappend kept_cells ${prefix}_$kind
    }
  }

  lassign [free_spot $target_x $target_y] x y top orient
  foreach cell $order {
    lassign $cell kind master_name
    place_inst -name ${prefix}_$kind -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -orientation $orient -status FIXED
    puts $report [format "%s %s %.2f %.2f %s" ${prefix}_$kind $master_name [expr {double($x) / $dbu}] \
      [expr {double($y) / $dbu}] $unit]
    incr x [[master_of $master_name] getWidth]
  }
  lappend taken [list [expr {$x - $group_width}] $y $x $top]
  dict lappend unit_places $unit [list [expr {$x - $group_width / 2}] [expr {($y + $top) / 2}]]
  incr group
}
close $report

# supplies, then hold
# The gates and tie nets are held so that repair leaves them as they are. The flops stay free, because the tree
# builder must move their clock pins to a leaf.
global_connect
set_dont_touch $kept_cells
set_dont_touch $kept_nets

# groups by unit, with the distance from each cell to its unit's nearest group
puts [format "%-14s %8s %7s %12s %12s" unit cells groups median_um 90th_um]
foreach unit [lsort -dictionary [dict keys $unit_groups]] {
  if {![dict exists $unit_places $unit]} {
    puts [format "%-14s %8d %7d" $unit [llength [dict get $unit_cells $unit]] 0]
    continue
  }
  set distances {}
  foreach point [dict get $unit_cells $unit] {
    lassign $point x y
    set nearest inf
    foreach place [dict get $unit_places $unit] {
      set nearest [expr {min($nearest, abs($x - [lindex $place 0]) + abs($y - [lindex $place 1]))}]
    }
    lappend distances $nearest
  }
  set distances [lsort -real $distances]
  set count [llength $distances]
  puts [format "%-14s %8d %7d %12.0f %12.0f" $unit $count [dict get $unit_groups $unit] \
    [expr {[lindex $distances [expr {$count / 2}]] / $dbu}] [expr {[lindex $distances [expr {$count * 9 / 10}]] / $dbu}]]
}
puts "spares: $groups groups placed, the clk_reg group's flop on clk_reg and the others on clk_core"
