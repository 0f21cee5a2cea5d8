source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/corners.tcl
read_db $::env(BASE_DIR)/$::env(BASE_STAGE).odb
set ::clock_tree_built 1
read_constraints
set_signal_layers
set block [ord::get_db_block]
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# port buffers held
# Each port keeps its buffer cell, so that the pin's capacitance and the models' port arcs stay the base layout's.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
    foreach iterm [$net getITerms] {
      [$iterm getInst] setDoNotTouch 1
    }
  }
}

# new netlist
# The base layout's fillers leave no room for new cells, so they go first and come back before the detailed route.
remove_fillers
set base_cells [dict create]
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] 1
}
source $::env(LAYOUT_HOOKS)
take_netlist $::env(ECO_NETLIST) [list -ext_model_file $platform_dir/rcx_patterns.rules] $route_setup_margin

# clocks of new registers
# A new register may land on a branch of the tree that serves only clock gates and arrives far earlier than the
# registers, or on the leaf of a port register, which its load would make later. It takes the nearest leaf of its
# clock that clocks registers, none of them at a port, and has room under the fanout limit.
proc clock_source {net} {
  while {1} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set inst [[$net getFirstOutput] getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      return gated
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc port_net {net} {
  return [expr {$net ne "NULL" && [llength [$net getBTerms]]}]
}

proc buffer_cell {inst} {
  return [regexp {^sg13g2_(buf|dlygate\w*|inv)_} [[$inst getMaster] getName]]
}

# a net that reaches a port through buffers alone, downstream or upstream
proc reaches_port {net downstream depth} {
  if {[port_net $net]} {
    return 1
  }
  if {$depth == 0 || $net eq "NULL"} {
    return 0
  }
  if {$downstream} {
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {[$load isInputSignal] && [buffer_cell $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [reaches_port [$output getNet] 1 [expr {$depth - 1}]]} {
            return 1
          }
        }
      }
    }
    return 0
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![buffer_cell [$driver getInst]]} {
    return 0
  }
  return [reaches_port [[[$driver getInst] findITerm A] getNet] 0 [expr {$depth - 1}]]
}

# a register whose output or inputs reach a port through buffers
proc port_register {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [[$iterm getMTerm] getName] eq "CLK"} {
      continue
    }
    if {[reaches_port [$iterm getNet] [$iterm isOutputSignal] 6]} {
      return 1
    }
  }
  return 0
}

proc register_leaves {clock} {
  set leaves [dict create]
  set refused [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $::base_cells [$inst getName]] || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {[clock_source $net] ne $clock} {
      continue
    }
    if {[port_register $inst]} {
      dict set refused $net 1
    }
    dict lappend leaves $net $inst
  }
  set result {}
  dict for {net registers} $leaves {
    if {![dict exists $refused $net]} {
      foreach register $registers {
        lappend result [list $register $net]
      }
    }
  }
  return $result
}

global_route -start_incremental
foreach inst [$block getInsts] {
  if {[dict exists $base_cells [$inst getName]] || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set clock [clock_source [$clock_pin getNet]]
  lassign [$inst getLocation] x y
  set best {}
  foreach leaf [register_leaves $clock] {
    lassign $leaf register net
    lassign [$register getLocation] rx ry
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {[llength [$net getITerms]] - 1 < $cts_cluster_size && ($best eq {} || $distance < [lindex $best 0])} {
      set best [list $distance $net]
    }
  }
  set leaf_net [lindex $best 1]
  set old_net [$clock_pin getNet]
  if {$leaf_net ne {} && $leaf_net ne $old_net} {
    puts "clock of [$inst getName]: [$old_net getName] -> [$leaf_net getName]"
    $clock_pin disconnect
    $clock_pin connect $leaf_net
    foreach net [list $old_net $leaf_net] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
global_route -end_incremental
detailed_placement
check_placement -verbose

# route again
filler_placement $filler_cells
global_connect
check_placement -verbose
set covers [cover_spare_outputs]
detailed_route -output_drc $build_dir/reports/update_drc.rpt \
  -bottom_routing_layer $signal_layer_bottom -top_routing_layer $signal_layer_top -verbose 1
uncover_spare_outputs $covers

# scan chains of the new netlist
# Each chain is walked from its scan input through the registers' scan inputs, past buffers and inverter pairs.
proc scan_source {net} {
  set inverted 0
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT" && !$inverted} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master] && !$inverted} {
      return [$inst getName]
    }
    if {![regexp {^sg13g2_(buf|dlygate\w*|inv)_\d+$} $master -> kind]} {
      error "scan net [$net getName] comes from [$inst getName] ($master)"
    }
    if {$kind eq "inv"} {
      set inverted [expr {!$inverted}]
    }
    set net [[$inst findITerm A] getNet]
  }
}
set next [dict create]
set flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    dict set next [scan_source [[$inst findITerm SCD] getNet]] [$inst getName]
    incr flops
  }
}
set base_report [open $::env(BASE_DIR)/reports/scan_chains.txt]
set report [open $build_dir/reports/scan_chains.txt w]
set stitched 0
while {[gets $base_report line] >= 0} {
  regexp {^chain (\d+) (\S+) } $line -> index domain
  set chain [list [dict get $next "scan_in\[$index\]"]]
  while {[dict exists $next [lindex $chain end]]} {
    lappend chain [dict get $next [lindex $chain end]]
  }
  if {[scan_source [[$block findBTerm "scan_out\[$index\]"] getNet]] ne [lindex $chain end]} {
    error "scan chain $index does not end at scan_out\[$index\]"
  }
  puts $report "chain $index $domain [llength $chain] flops from [lindex $chain 0] to [lindex $chain end]"
  incr stitched [llength $chain]
}
close $base_report
close $report
if {$stitched != $flops} {
  error "$stitched of $flops scan flops are on the chains"
}

write_db $build_dir/5_update.odb
