set fillers_removed {}
set placed_cells [dict create]

# free space by row
# Only the space under fillers counts as free. The fillers of the base cover exactly the legal sites that its
# cells left, so blockages and halos need no test of their own.
proc index_free_space {} {
  array unset ::free_runs
  array unset ::row_fillers
  array unset ::row_orient
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set ::row_orient($y) [$row getOrient]
    set ::site_width [[$row getSite] getWidth]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::filler_cells} {
      continue
    }
    set box [$inst getBBox]
    lappend ::row_fillers([$box yMin]) [list [$box xMin] [$box xMax] [$inst getName]]
  }
  foreach y [array names ::row_fillers] {
    set ::row_fillers($y) [lsort -integer -index 0 $::row_fillers($y)]
    set runs {}
    foreach filler $::row_fillers($y) {
      lassign $filler x0 x1
      if {[llength $runs] && [lindex $runs end 1] == $x0} {
        lset runs end 1 $x1
      } else {
        lappend runs [list $x0 $x1]
      }
    }
    set ::free_runs($y) $runs
  }
  set ::row_ys [lsort -integer [array names ::free_runs]]
}

proc pin_point {iterm} {
  set inst [$iterm getInst]
  if {![$inst isPlaced]} {
    return {}
  }
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc port_point {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# mean of the placed pins that a cell connects to
# Each input counts its driver, and each output the centre of its loads, so that a wide net or a cluster of
# sibling loads does not pull the cell away from its own driver and loads.
proc target_of {inst} {
  if {[dict exists $::eco_targets [$inst getName]]} {
    set anchor [find_inst [dict get $::eco_targets [$inst getName]]]
    return [expr {[$anchor isPlaced] ? [inst_point $anchor] : {}}]
  }
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set output [$iterm isOutputSignal]
    set found {}
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst && [$other isOutputSignal] != $output} {
        lappend found {*}[pin_point $other]
      }
    }
    foreach bterm [$net getBTerms] {
      if {([$bterm getIoType] eq "INPUT") != $output} {
        lappend found {*}[port_point $bterm]
      }
    }
    if {[llength $found]} {
      lappend points [mean_point $found]
    }
  }
  if {[llength $points] == 0} {
    return {}
  }
  return [mean_point [concat {*}$points]]
}

proc mean_point {coordinates} {
  set sum_x 0
  set sum_y 0
  foreach {x y} $coordinates {
    incr sum_x $x
    incr sum_y $y
  }
  set count [expr {[llength $coordinates] / 2}]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# nearest run of fillers that the cell fits in
proc place_at {inst target_x target_y} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set best {}
  set best_cost inf
  set rows {}
  foreach y $::row_ys {
    lappend rows [list [expr {abs($y + $height / 2 - $target_y)}] $y]
  }
  foreach row [lsort -integer -index 0 $rows] {
    lassign $row row_cost y
    if {$row_cost >= $best_cost} {
      break
    }
    foreach run $::free_runs($y) {
      lassign $run x0 x1
      if {$x1 - $x0 < $width} {
        continue
      }
      set x [expr {$target_x - $width / 2}]
      set x [expr {$x0 + round(double($x - $x0) / $::site_width) * $::site_width}]
      set x [expr {max($x0, min($x, $x1 - $width))}]
      set cost [expr {$row_cost + abs($x + $width / 2 - $target_x)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $x $y]
      }
    }
  }
  if {$best eq {}} {
    error "ECO: no free run of fillers fits [$inst getName] ([$master getName])"
  }
  lassign $best x y

  # fillers under the cell
  set kept {}
  foreach filler $::row_fillers($y) {
    lassign $filler filler_x0 filler_x1 name
    if {$filler_x0 < $x + $width && $filler_x1 > $x} {
      odb::dbInst_destroy [[ord::get_db_block] findInst $name]
      lappend ::fillers_removed $name
    } else {
      lappend kept $filler
    }
  }
  set ::row_fillers($y) $kept
  take_space $y $x [expr {$x + $width}]

  $inst setOrient $::row_orient($y)
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict set ::placed_cells [$inst getName] [list [$master getName] $x $y]
  return $best
}

proc take_space {y x0 x1} {
  set runs {}
  foreach run $::free_runs($y) {
    lassign $run run_x0 run_x1
    if {$run_x1 <= $x0 || $run_x0 >= $x1} {
      lappend runs $run
      continue
    }
    if {$run_x0 < $x0} {
      lappend runs [list $run_x0 $x0]
    }
    if {$run_x1 > $x1} {
      lappend runs [list $x1 $run_x1]
    }
  }
  set ::free_runs($y) $runs
}

# A cell that was placed here and then resized or moved gives its old space back first.
proc give_space {name} {
  lassign [dict get $::placed_cells $name] master_name x y
  set width [[[ord::get_db] findMaster $master_name] getWidth]
  set runs [lsort -integer -index 0 [concat $::free_runs($y) [list [list $x [expr {$x + $width}]]]]]
  set merged {}
  foreach run $runs {
    if {[llength $merged] && [lindex $merged end 1] == [lindex $run 0]} {
      lset merged end 1 [lindex $run 1]
    } else {
      lappend merged $run
    }
  }
  set ::free_runs($y) $merged
  dict unset ::placed_cells $name
}

# cells with no placed connection wait for the next round
proc place_cells {names} {
  set waiting $names
  while {[llength $waiting]} {
    set unplaced {}
    foreach name $waiting {
      set inst [find_inst $name]
      set target [target_of $inst]
      if {$target eq {}} {
        lappend unplaced $name
        continue
      }
      place_at $inst {*}$target
    }
    if {[llength $unplaced] == [llength $waiting]} {
      error "ECO: [join $unplaced {, }] connect to no placed pin"
    }
    set waiting $unplaced
  }
}

# cells that repair added, resized or moved
proc legalize_new_cells {base_names} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    if {[dict exists $base_names $name] || $master_name in $::filler_cells} {
      continue
    }
    if {[dict exists $::placed_cells $name]} {
      lassign [$inst getLocation] x y
      if {[dict get $::placed_cells $name] eq [list $master_name $x $y] && [$inst getOrient] eq $::row_orient($y)} {
        continue
      }
      give_space $name
    }
    if {[$inst isPlaced]} {
      set box [$inst getBBox]
      place_at $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      place_cells [list $name]
    }
  }
}
