proc is_scan_flop {inst} {
  return [expr {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"}]
}

proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}

proc input_of {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] != 1} {
    error "ECO: [$inst getName] has [llength $inputs] inputs where one is expected"
  }
  return [lindex $inputs 0]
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

proc load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# clock port behind a clock pin, through repeaters and clock gates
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
      set clock_input [input_of $inst]
    }
    set net [$clock_input getNet]
  }
  error "ECO: no clock port behind [[$iterm getInst] getName]"
}

# first stages of synchronizers, and flops loaded from a port or a tie
proc takes_outside_data {inst domain} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 1
  }
  lassign [net_driver $net] kind driver
  if {$kind ne "cell"} {
    return 1
  }
  set source [$driver getInst]
  if {[string match sg13g2_tie* [[$source getMaster] getName]]} {
    return 1
  }
  if {[is_scan_flop $source] && [clock_port [$source findITerm CLK]] ne $domain} {
    return 1
  }
  return 0
}

# flop or port that feeds a scan input, back through hold buffers and inverter pairs
proc scan_source {net} {
  while {$net ne "NULL"} {
    lassign [net_driver $net] kind driver
    if {$kind eq "port"} {
      return [list port $driver]
    }
    if {$kind eq "none"} {
      break
    }
    set inst [$driver getInst]
    if {[is_scan_flop $inst]} {
      return [list flop $inst]
    }
    if {![is_repeater $inst]} {
      error "ECO: scan path runs through [$inst getName] ([[$inst getMaster] getName])"
    }
    set net [[input_of $inst] getNet]
  }
  error "ECO: scan path ends without a driver"
}

# flops on the clock's own tree, through buffers and an even count of inverters
proc ungated_flops {port_name} {
  set flops {}
  set queue [list [list [[[ord::get_db_block] findBTerm $port_name] getNet] 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inverted
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_scan_flop $inst]} {
        if {[[$iterm getMTerm] getName] eq "CLK" && !$inverted} {
          lappend flops $inst
        }
      } elseif {[is_repeater $inst]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          set inverts [string match sg13g2_inv* [[$inst getMaster] getName]]
          lappend queue [list [$output getNet] [expr {$inverted ^ $inverts}]]
        }
      }
    }
  }
  return $flops
}

proc inst_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# nearest instance of a list whose net on a pin has room for one more load
proc nearest_with_room {point insts pin limit} {
  set best {}
  set best_distance inf
  foreach inst $insts {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || [load_count $net] >= $limit} {
      continue
    }
    set span [distance $point [inst_point $inst]]
    if {$span < $best_distance} {
      set best_distance $span
      set best $inst
    }
  }
  return $best
}
