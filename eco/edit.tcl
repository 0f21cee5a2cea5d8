set eco_cells {}
set eco_flops {}
set eco_nets {}
set eco_changed_nets [dict create]
set eco_targets [dict create]
set eco_spares {}

# names
# The database keeps bus brackets escaped, and a change list may give them either way.
proc name_forms {name} {
  set plain [string map {\\[ [ \\] ]} $name]
  return [lsort -unique [list $name $plain [string map {[ \\[ ] \\]} $plain]]]
}

proc stored_name {name} {
  return [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]]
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

proc pin_of {inst_name pin} {
  set inst [find_inst $inst_name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: no pin $pin on $inst_name ([[$inst getMaster] getName])"
  }
  return $iterm
}

proc net_at {inst_name pin} {
  set net [[pin_of $inst_name $pin] getNet]
  if {$net eq "NULL"} {
    error "ECO: pin $inst_name/$pin is not connected"
  }
  return $net
}

proc driver_pin {net} {
  set net [as_net $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "ECO: no cell drives net [$net getName]"
}

proc mark_changed {net} {
  if {$net ne "NULL"} {
    dict set ::eco_changed_nets [$net getName] 1
  }
}

proc unused_name {kind name} {
  foreach form [name_forms $name] {
    if {[[ord::get_db_block] find[dict get {net Net instance Inst} $kind] $form] ne "NULL"} {
      error "ECO: $kind $name exists already"
    }
  }
}

# edits
proc new_net {name} {
  unused_name net $name
  set net [odb::dbNet_create [ord::get_db_block] [stored_name $name]]
  lappend ::eco_nets [$net getName]
  mark_changed $net
  return $net
}

proc new_cell {name master_name connections} {
  unused_name instance $name
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no master $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master [stored_name $name]]
  foreach {pin net} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      odb::dbInst_destroy $inst
      error "ECO: no pin $pin on $master_name"
    }
    set net [as_net $net]
    $iterm connect $net
    mark_changed $net
  }
  lappend ::eco_cells [$inst getName]
  return $inst
}

# CLK, RESET_B, SCE and SCD are joined when the flop is stitched
proc new_flop {name master_name d_net q_net} {
  if {$master_name ni {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}} {
    error "ECO: $master_name is not a scan flop with reset (sg13g2_sdfrbpq_1 or _2)"
  }
  set inst [new_cell $name $master_name [list D $d_net Q $q_net]]
  lappend ::eco_flops [$inst getName]
  return $inst
}

proc reconnect {inst_name pin net} {
  set iterm [pin_of $inst_name $pin]
  set net [as_net $net]
  mark_changed [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  mark_changed $net
}

# A new cell is placed near its connections, or next to the instance named here.
proc place_near {name inst_name} {
  set inst [find_inst $name]
  find_inst $inst_name
  dict set ::eco_targets [$inst getName] $inst_name
}

# A change list takes a spare cell (spare_<group>_<kind>, listed in the layout's spare_cells.txt) with free_spare,
# which frees its tied inputs, and then joins its pins with reconnect. The spare keeps its place like every base cell.
proc free_spare {name} {
  set inst [find_inst $name]
  if {![string match spare_* [$inst getName]]} {
    error "ECO: $name is not a spare cell"
  }

  # The layout holds spare gates and their tie nets against repair, and the database refuses to rewire a held object.
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set tied 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {$tied} {
      $net setDoNotTouch 0
      $iterm disconnect
      $net setDoNotTouch 1
      mark_changed $net
    }
  }
  lappend ::eco_spares [$inst getName]
  return $inst
}
