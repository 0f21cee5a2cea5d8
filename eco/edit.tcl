set eco_spares {}
set eco_changed_nets [dict create]
set eco_connections {}

# names
# The database keeps bus brackets escaped, and a change list may give them either way.
proc name_forms {name} {
  set plain [string map {\\[ [ \\] ]} $name]
  return [lsort -unique [list $name $plain [string map {[ \\[ ] \\]} $plain]]]
}

proc stored_name {name} {
  return [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]]
}

proc plain_name {name} {
  return [string map {\\[ [ \\] ]} $name]
}

proc find_net {name} {
  foreach form [name_forms $name] {
    set net [[ord::get_db_block] findNet $form]
    if {$net ne "NULL"} {
      return $net
    }
  }
  error "ECO: no net $name"
}

proc find_inst {name} {
  foreach form [name_forms $name] {
    set inst [[ord::get_db_block] findInst $form]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "ECO: no instance $name"
}

proc as_net {net} {
  if {[string match *_p_odb__dbNet $net]} {
    return $net
  }
  return [find_net $net]
}

proc pin_of {inst pin} {
  if {![string match *_p_odb__dbInst $inst]} {
    set inst [find_inst $inst]
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: no pin $pin on [$inst getName] ([[$inst getMaster] getName])"
  }
  return $iterm
}

proc net_at {inst pin} {
  set iterm [pin_of $inst $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "ECO: pin [[$iterm getInst] getName]/$pin is not connected"
  }
  return $net
}

# Synthesis names a register after its RTL name with a suffix for its kind, such as $_SDFF_PP0_.
proc register {name} {
  set plain [plain_name $name]
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set inst_name [plain_name [$inst getName]]
    if {$inst_name eq $plain || [string first "$plain\$" $inst_name] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "ECO: [llength $found] registers match $name"
  }
  return [lindex $found 0]
}

proc driver_of {net} {
  foreach iterm [[as_net $net] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "ECO: no cell drives [[as_net $net] getName]"
}

proc mark_changed {net} {
  if {$net ne "NULL"} {
    dict set ::eco_changed_nets [$net getName] 1
  }
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return [expr {$count + [llength [$net getBTerms]]}]
}

# The library's fanout limit is 8, as for the clock tree's leaves.
proc has_room {net} {
  return [expr {[load_count [as_net $net]] < $::cts_cluster_size}]
}

proc is_tie {inst} {
  return [string match sg13g2_tie* [[$inst getMaster] getName]]
}

# edits
proc new_net {name} {
  foreach form [name_forms $name] {
    if {[[ord::get_db_block] findNet $form] ne "NULL"} {
      error "ECO: net $name exists already"
    }
  }
  set net [odb::dbNet_create [ord::get_db_block] [stored_name $name]]
  mark_changed $net
  return $net
}

# A spare keeps its place, its clock, reset and scan pins, and any tied input that the change list leaves alone.
proc take_spare {name} {
  set inst [find_inst $name]
  if {![string match spare_* [$inst getName]]} {
    error "ECO: $name is not a spare cell"
  }
  if {[$inst getName] in $::eco_spares} {
    error "ECO: spare $name is taken twice"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} {
      error "ECO: spare $name drives [[$iterm getNet] getName] already"
    }
  }
  $inst setDoNotTouch 0
  lappend ::eco_spares [$inst getName]
  return $inst
}

# Only the pins of taken spares and of the cells whose nets the change breaks into are reconnected. The
# layout holds spare ties and their nets against repair, and the database refuses to rewire a held object.
proc connect {inst pin net} {
  set iterm [pin_of $inst $pin]
  set inst [$iterm getInst]
  set net [as_net $net]
  set old [$iterm getNet]
  if {$old eq $net} {
    return
  }
  set old_name [expr {$old eq "NULL" ? "open" : [$old getName]}]
  if {$old ne "NULL"} {
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
    mark_changed $old
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
  mark_changed $net
  lappend ::eco_connections [list [$inst getName] $pin $old_name [$net getName]]
}

# output of a taken spare on a new net
proc drive {inst pin name} {
  set net [new_net $name]
  connect $inst $pin $net
  return $net
}

# tie of a spare group, which has room for one more load
proc group_tie {group level} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_${group}_tie_${level}_* [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_room [$iterm getNet]]} {
          return [$iterm getNet]
        }
      }
    }
  }
  error "ECO: no tie $level of spare group $group has room"
}

# branches of a buffered net
# Buffers and inverters are followed from the net, and the copy of the wanted polarity whose nearest pin is closest
# to the cell, with room for one more load below the library's fanout limit of 8, is returned.
proc buffered_copy {net polarity inst} {
  set net [as_net $net]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  set best_distance inf
  set queue [list [list $net 0]]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item current inverted
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    set wanted [expr {($polarity eq "inverted") == $inverted}]
    if {$wanted && [has_room $current]} {
      foreach iterm [$current getITerms] {
        lassign [$iterm getAvgXY] found pin_x pin_y
        if {!$found} {
          continue
        }
        set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $current
        }
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {![regexp {^sg13g2_(buf|inv)_\d+$} $master -> kind]} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$inverted ^ ($kind eq "inv")}]]
        }
      }
    }
  }
  if {$best eq {}} {
    error "ECO: no $polarity copy of [$net getName] has room for a load"
  }
  return $best
}
