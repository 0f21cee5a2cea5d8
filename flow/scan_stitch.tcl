set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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

proc q_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

# flops by clock domain
set domain_flops [dict create clk_core {} clk_reg {}]
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  set domain [clock_port [$inst findITerm CLK]]
  if {![dict exists $domain_flops $domain]} {
    error "flop [$inst getName] is clocked from $domain, which has no scan chain"
  }
  dict lappend domain_flops $domain $inst
}

# serpentine order over horizontal stripes
# Stripes of 40 um keep neighbours in a chain within a few rows of each other.
set stripe [expr {40.0 * $dbu}]
proc serpentine {flops stripe} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $stripe)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# eight chains, seven on clk_core and one on clk_reg
set chains {}
set core_flops [serpentine [dict get $domain_flops clk_core] $stripe]
set core_count [llength $core_flops]
for {set chain 0} {$chain < 7} {incr chain} {
  set first [expr {$chain * $core_count / 7}]
  set last [expr {($chain + 1) * $core_count / 7 - 1}]
  lappend chains [list clk_core [lrange $core_flops $first $last]]
}
lappend chains [list clk_reg [serpentine [dict get $domain_flops clk_reg] $stripe]]

# chain ends as release 3.0's
# Each scan port's timing in the models follows the flop at its end of the chain, so each chain starts and ends
# on release 3.0's flops, taken from the chains where the cut left them.
set ends {}
foreach {index first last} $scan_chain_ends {
  foreach name [list $first $last] {
    set inst [interface_instance $name]
    if {$inst eq "NULL"} {
      error "scan chain end $name is not in the netlist"
    }
    lappend ends $inst
  }
}
set trimmed {}
foreach chain $chains {
  lassign $chain domain flops
  foreach inst $ends {
    set position [lsearch -exact $flops $inst]
    if {$position >= 0} {
      set flops [lreplace $flops $position $position]
    }
  }
  lappend trimmed [list $domain $flops]
}
set chains {}
foreach {index first last} $scan_chain_ends {
  lassign [lindex $trimmed $index] domain flops
  lappend chains [list $domain [concat [list [interface_instance $first]] $flops [list [interface_instance $last]]]]
}

# scan successors of the output port registers as release 3.0's
# A port register's Q net carries its successor's scan input, so each takes release 3.0's successor, moved to follow
# it. A chain's first or last flop stays where it is, a register that ends a chain keeps scan_out, and a successor
# that the netlist no longer has is left out.
set moved 0
set pairs 0
foreach {register_name successor_name cell x y orient} \
    [expr {"registers" in $interface_copy ? $interface_scan_successors : {}}] {
  set register [interface_instance $register_name]
  set successor [interface_instance $successor_name]
  if {$register eq "NULL"} {
    error "port register $register_name is not in the netlist"
  }
  incr pairs
  if {$successor eq "NULL" || $successor in $ends} {
    continue
  }
  set from -1
  set to -1
  for {set index 0} {$index < [llength $chains]} {incr index} {
    set flops [lindex $chains $index 1]
    if {[lsearch -exact $flops $successor] >= 0} {
      set from $index
    }
    if {[lsearch -exact $flops $register] >= 0} {
      set to $index
    }
  }
  if {$from < 0 || $to < 0} {
    error "scan successor pair $register_name, $successor_name is not in the chains"
  }
  if {[lindex $chains $from 0] ne [lindex $chains $to 0] || [lindex $chains $to 1 end] eq $register} {
    continue
  }
  lassign [lindex $chains $from] domain flops
  set position [lsearch -exact $flops $successor]
  lset chains $from [list $domain [lreplace $flops $position $position]]
  lassign [lindex $chains $to] domain flops
  set position [lsearch -exact $flops $register]
  lset chains $to [list $domain [linsert $flops [expr {$position + 1}] $successor]]
  incr moved
}
puts "scan stitch: $moved of $pairs port register successors as release 3.0's"

set report [open $build_dir/reports/scan_chains.txt w]
set index 0
foreach chain $chains {
  lassign $chain domain flops
  if {[llength $flops] == 0} {
    error "scan chain $index on $domain has no flops"
  }

  # The last flop drives scan_out, so it must not be a synchronizer's first stage.
  if {[takes_outside_data [lindex $flops end] $domain]} {
    error "scan chain $index on $domain ends on [[lindex $flops end] getName], which takes outside data"
  }

  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  foreach inst $flops {
    [$inst findITerm SCD] connect $net
    set net [q_net $inst]
  }

  # scan_out is tied low until now
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set old_net [$scan_out getNet]
  if {$old_net ne "NULL"} {
    $scan_out disconnect
    if {[llength [$old_net getITerms]] == 1} {
      set tie [[lindex [$old_net getITerms] 0] getInst]
      if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
  }
  $scan_out connect $net

  puts $report "chain $index $domain [llength $flops] flops from [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
  incr index
}
close $report
puts "scan stitch: [llength $chains] chains, [dict size $domain_flops] clocks"
