set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set build_dir [env_or BUILD_DIR build/pct]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
file mkdir $build_dir/reports

set sdc_file [env_or SDC_FILE constraints/pct.sdc]

read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit_dir/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib

proc read_views {} {
  read_lef $::platform_dir/lef/sg13g2_tech.lef
  read_lef $::platform_dir/lef/sg13g2_stdcell.lef
  read_lef $::kit_dir/sg13g2_sram/lef/$::sram_master.lef
}

proc read_constraints {} {
  read_sdc $::sdc_file
  source $::platform_dir/setRC.tcl
  set_signoff_parasitics
  set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
}

# wire estimates as sign-off extracts
# The platform's values are nominal, and sign-off times the slow corner with 1.12 times the capacitance and the fast
# corner with 0.88 times, and every via with the technology LEF's resistance, ten times the platform's on Via1 to
# Via4. Repair on nominal wires left the first 7.5 ns layout 0.33 ns short at sign-off.
set wire_scale {slow_1p08V_125C 1.12 fast_1p32V_m40C 0.88}
set via_resistance {Via1 20.0e-3 Via2 20.0e-3 Via3 20.0e-3 Via4 20.0e-3 TopVia1 4.0e-3 TopVia2 2.2e-3}

proc set_signoff_parasitics {} {
  set corners [expr {[info exists ::timing_scenes] ? $::timing_scenes : {}}]
  set rc_file [open $::platform_dir/setRC.tcl]
  set rc_lines [split [read $rc_file] \n]
  close $rc_file
  foreach corner [expr {[llength $corners] ? $corners : {slow_1p08V_125C}}] {
    set scale [dict get $::wire_scale $corner]
    set corner_option [expr {[llength $corners] ? [list -corner $corner] : {}}]
    foreach line $rc_lines {
      if {[regexp {^(set_layer_rc -layer \S+|set_wire_rc -\S+) -resistance (\S+) -capacitance (\S+)$} [string trim $line] -> command resistance capacitance]} {
        {*}$command -resistance $resistance -capacitance [expr {$capacitance * $scale}] {*}$corner_option
      }
    }
    dict for {via resistance} $::via_resistance {
      set_layer_rc -via $via -resistance $resistance {*}$corner_option
    }
  }
}

# extracted wires at sign-off's corners
# The kit's extraction rules are nominal. Each corner reads a copy of the nominal SPEF whose capacitance unit is
# scaled by the corner's factor, as sign-off scales its extraction.
proc read_corner_parasitics {nominal_spef} {
  set spef_file [open $nominal_spef]
  set nominal [read $spef_file]
  close $spef_file
  foreach corner $::timing_scenes {
    set scale [dict get $::wire_scale $corner]
    if {![regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT $scale PF" scaled]} {
      error "$nominal_spef has no capacitance unit of 1 PF"
    }
    set corner_spef [file rootname $nominal_spef]_$corner.spef
    set spef_file [open $corner_spef w]
    puts -nonewline $spef_file $scaled
    close $spef_file
    read_spef -corner $corner $corner_spef
  }
}

proc set_signal_layers {} {
  set_routing_layers -signal $::signal_layer_bottom-$::signal_layer_top -clock $::signal_layer_bottom-$::signal_layer_top
}

proc sram_instances {} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::sram_master} {
      continue
    }
    set name [$inst getName]
    if {[string match *u_log* $name]} {
      dict lappend found log $inst
    } elseif {[regexp {u_trigger\W*(\d+)} $name -> channel]} {
      dict lappend found $channel $inst
    } else {
      error "SRAM $name is neither in u_log nor in a u_trigger channel"
    }
  }
  foreach role {log 0 1 2 3} {
    if {![dict exists $found $role] || [llength [dict get $found $role]] != 1} {
      error "expected exactly one $::sram_master for $role, found [expr {[dict exists $found $role] ? [llength [dict get $found $role]] : 0}]"
    }
  }
  return $found
}

proc box_microns {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

proc port_names {args} {
  set names {}
  foreach port [get_ports $args] {
    lappend names [get_full_name $port]
  }
  return $names
}

proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list cell $iterm]
    }
  }
  return [list none {}]
}

# clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    lassign [net_driver $net] kind driver
    if {$kind eq "port"} {
      return $driver
    }
    if {$kind eq "none"} {
      break
    }
    set inst [$driver getInst]
    set clock_input [$inst findITerm CLK]
    if {$clock_input eq "NULL"} {
      set inputs {}
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend inputs $input
        }
      }
      if {[llength $inputs] != 1} {
        error "cannot follow the clock of [$iterm getName] through [$inst getName]"
      }
      set clock_input [lindex $inputs 0]
    }
    set net [$clock_input getNet]
  }
  error "the clock pin [$iterm getName] has no clock port behind it"
}

proc is_scan_flop {inst} {
  return [expr {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"}]
}

# spare outputs
# Each open output of a spare gate keeps one landing for a Via1 free while a route runs, so that no other net's
# wire shuts it in and a metal-only change can still reach it. The landing is the Metal2 of one of the landing
# vias, placed on the pin as far as it can stand from the cell's other pins and edges, whose own vias need the
# room. It is covered by an obstruction, which must go before the database is written.
proc landing_vias {} {
  set vias {}
  foreach name $::spare_landing_vias {
    set via [[[ord::get_db] getTech] findVia $name]
    if {$via eq "NULL"} {
      error "no via $name in the technology"
    }
    set boxes [dict create]
    foreach box [$via getBoxes] {
      dict set boxes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lappend vias [list [dict get $boxes Metal1] [dict get $boxes Metal2]]
  }
  return $vias
}

proc box_distance {a b} {
  lassign $a a0 b0 a1 b1
  lassign $b c0 d0 c1 d1
  return [expr {hypot(max(0, max($c0 - $a1, $a0 - $c1)), max(0, max($d0 - $b1, $b0 - $d1)))}]
}

proc cover_spare_outputs {} {
  set block [ord::get_db_block]
  set metal2 [[[ord::get_db] getTech] findLayer Metal2]
  set vias [landing_vias]
  set covers {}
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
      continue
    }
    set cell [$inst getBBox]
    set others [list [list [$cell xMin] [$cell yMin] [$cell xMin] [$cell yMax]] \
      [list [$cell xMax] [$cell yMin] [$cell xMax] [$cell yMax]]]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND} && ([$iterm getNet] ne "NULL" || ![$iterm isOutputSignal])} {
        foreach geometry [$iterm getGeometries] {
          set box [lindex $geometry 1]
          lappend others [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" || ![$iterm isOutputSignal]} {
        continue
      }
      set best {}
      set best_room -1
      foreach geometry [$iterm getGeometries] {
        set box [lindex $geometry 1]
        foreach via $vias {
          lassign $via bottom top
          lassign $bottom m0 n0 m1 n1
          set x0 [expr {[$box xMin] - $m0}]
          set x1 [expr {[$box xMax] - $m1}]
          set y0 [expr {[$box yMin] - $n0}]
          set y1 [expr {[$box yMax] - $n1}]
          if {$x1 < $x0 || $y1 < $y0} {
            continue
          }
          foreach x [list $x0 [expr {($x0 + $x1) / 10 * 5}] $x1] {
            foreach y [list $y0 [expr {($y0 + $y1) / 10 * 5}] $y1] {
              lassign $top t0 u0 t1 u1
              set landing [list [expr {$x + $t0}] [expr {$y + $u0}] [expr {$x + $t1}] [expr {$y + $u1}]]
              set room inf
              foreach other $others {
                set room [expr {min($room, [box_distance $landing $other])}]
              }
              if {$room > $best_room} {
                set best_room $room
                set best $landing
              }
            }
          }
        }
      }
      if {$best eq {}} {
        error "no Via1 lands on [$inst getName]/[[$iterm getMTerm] getName]"
      }
      lappend covers [odb::dbObstruction_create $block $metal2 {*}$best]
    }
  }
  puts "[llength $covers] spare outputs keep a landing on Metal2"
  return $covers
}

proc uncover_spare_outputs {covers} {
  foreach cover $covers {
    odb::dbObstruction_destroy $cover
  }
}

# changed cells and nets
# A snapshot holds every cell's master, place and orientation and every net's pins. Against it, the nets of added,
# moved or resized cells and the nets whose pins changed lose their wires, so that an incremental route makes
# them again.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}

proc layout_snapshot {} {
  set block [ord::get_db_block]
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set nets [$net getName] [net_pins $net]
    }
  }
  return [list $cells $nets]
}

proc unroute_changes {snapshot} {
  lassign $snapshot cells_before pins_before
  set block [ord::get_db_block]
  set changed_cells 0
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} {
      continue
    }
    incr changed_cells
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
      dict set touched $name 1
    }
  }
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return [list $changed_cells [dict size $touched]]
}

# a cell by its name without the register suffix, which follows the register's enable and reset
proc interface_instance {name} {
  if {![info exists ::interface_instances]} {
    set ::interface_instances [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
      dict set ::interface_instances [lindex [split [string map {\\ {}} [$inst getName]] $] 0] $inst
    }
  }
  set base [lindex [split $name $] 0]
  if {![dict exists $::interface_instances $base]} {
    return NULL
  }
  return [dict get $::interface_instances $base]
}
