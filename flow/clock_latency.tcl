source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/corners.tcl
source $flow_dir/interface_places.tcl
read_db $::env(CLOCK_IN)
set ::clock_tree_built 1
read_constraints
set_signal_layers
set block [ord::get_db_block]
set corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}

# this layout's clock arrivals at the three corners, on the open extractor's parasitics
set arrival [dict create]
foreach corner $corners {
  set arrival_file [open $::env(CLOCK_ARRIVALS_DIR)/arrivals_$corner.tsv]
  foreach line [split [read $arrival_file] \n] {
    if {$line ne ""} {
      lassign [split $line \t] name pin value
      dict lappend arrival [string map {\\ {}} $name]/$pin $value
    }
  }
  close $arrival_file
}

proc arrivals {inst pin} {
  set key [string map {\\ {}} [$inst getName]]/$pin
  if {![dict exists $::arrival $key] || [llength [dict get $::arrival $key]] != 3} {
    error "no arrival at $key at all three corners"
  }
  return [dict get $::arrival $key]
}

proc output_pin {inst} {
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_slgcp_1"} {
    return GCLK
  }
  return [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]
}

# delays of every chain of up to two cells, each into the next cell's pin
set chains [list [list {} {0.0 0.0 0.0}]]
foreach {first first_delays} $clock_latency_cells {
  lappend chains [list [list $first] $first_delays]
  foreach {second second_delays} $clock_latency_cells {
    lappend chains [list [list $first $second] [lmap a $first_delays b $second_delays {expr {$a + $b}}]]
  }
}

# places in microns and Manhattan distances
set dbu [$block getDbUnitsPerMicron]
proc place_um {inst} {
  lassign [$inst getLocation] x y
  return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}
proc distance {a b} {
  lassign [place_um $a] ax ay
  lassign [place_um $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc tree_cell {inst} {
  return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

# the clock net at the top of a net's tree and the number of inversions down to it, through tree buffers and
# inverters only
proc tree_root {net} {
  set parity 0
  while {1} {
    set output [$net getFirstOutput]
    if {$output eq "NULL" || ![tree_cell [$output getInst]]} {
      return [list [$net getName] $parity]
    }
    set inst [$output getInst]
    if {[string match sg13g2_inv_* [[$inst getMaster] getName]]} {
      set parity [expr {!$parity}]
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc has_arrivals {inst pin} {
  set key [string map {\\ {}} [$inst getName]]/$pin
  return [expr {[dict exists $::arrival $key] && [llength [dict get $::arrival $key]] == 3}]
}

# leaf nets of the trees: driven by a tree buffer or inverter with a timed output, feeding only registers and clock
# gates, and none of the chains of this script
# nets that clock an SRAM or its clock gate, which no move may load: the SRAM's clock must lead its capture registers
set sram_clock_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set net [[$inst findITerm A_CLK] getNet]
  while {$net ne "NULL"} {
    lappend sram_clock_nets $net
    set output [$net getFirstOutput]
    if {$output eq "NULL"} {
      break
    }
    set driver [$output getInst]
    set master [[$driver getMaster] getName]
    if {$master eq "sg13g2_slgcp_1"} {
      lappend sram_clock_nets [[$driver findITerm CLK] getNet]
      break
    }
    if {![tree_cell $driver]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
}

set leaf_nets {}
set trunk_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [string match clock_latency_* [$net getName]] || $net in $sram_clock_nets} {
    continue
  }
  set output [$net getFirstOutput]
  if {$output eq "NULL" || ![tree_cell [$output getInst]] || ![has_arrivals [$output getInst] [[$output getMTerm] getName]]} {
    continue
  }
  set sinks {}
  set leaf 1
  set sram 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[regexp {^sg13g2_(s?df|slgcp)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks $iterm
    } else {
      set leaf 0
      if {$master eq $sram_master} {
        set sram 1
      }
    }
  }
  if {$leaf && [llength $sinks]} {
    lappend leaf_nets [list $net [$output getInst] $sinks]
  } elseif {!$leaf && !$sram} {
    lappend trunk_nets [list $net [$output getInst] {}]
  }
}

# wire delay from a leaf driver's output to a clock pin, a straight line in the distance fitted at each corner over
# every timed register and gate clock pin of the leaf nets
set fit_n 0
set fit {}
foreach corner $corners {
  lappend fit {0.0 0.0 0.0 0.0}
}
foreach leaf $leaf_nets {
  lassign $leaf net driver sinks
  set driver_arrival [arrivals $driver [output_pin $driver]]
  foreach iterm $sinks {
    set sink [$iterm getInst]
    if {![has_arrivals $sink CLK]} {
      continue
    }
    set d [distance $driver $sink]
    set fit [lmap sums $fit s [arrivals $sink CLK] a $driver_arrival {
      lassign $sums sd sy sdd sdy
      set y [expr {$s - $a}]
      list [expr {$sd + $d}] [expr {$sy + $y}] [expr {$sdd + $d * $d}] [expr {$sdy + $d * $y}]
    }]
    incr fit_n
  }
}
if {$fit_n < 100} {
  error "only $fit_n timed clock pins on the leaf nets, too few for the wire fit"
}
set wire_model {}
foreach sums $fit corner $corners {
  lassign $sums sd sy sdd sdy
  set slope [expr {($fit_n * $sdy - $sd * $sy) / ($fit_n * $sdd - $sd * $sd)}]
  set offset [expr {($sy - $slope * $sd) / $fit_n}]
  lappend wire_model [list $offset $slope]
}
proc wire_delays {d} {
  return [lmap model $::wire_model {lassign $model offset slope; expr {$offset + $slope * $d}}]
}

# the clock port at the top of a clock pin's tree, through tree cells, chains and clock gates
proc clock_domain {net} {
  while {1} {
    set output [$net getFirstOutput]
    if {$output eq "NULL"} {
      return [$net getName]
    }
    set inst [$output getInst]
    set input [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" ? "CLK" : "A"}]
    set input_term [$inst findITerm $input]
    if {$input_term eq "NULL" || [$input_term getNet] eq "NULL"} {
      return [$net getName]
    }
    set net [$input_term getNet]
  }
}

# residuals kept on a gate in the layout database
proc stored_residual {inst name default} {
  set property [odb::dbStringProperty_find $inst $name]
  return [expr {$property eq "NULL" ? $default : [$property getValue]}]
}
proc store_residual {inst name values} {
  set value [join [lmap v $values {format %.4f $v}]]
  set property [odb::dbStringProperty_find $inst $name]
  if {$property eq "NULL"} {
    odb::dbStringProperty_create $inst $name $value
  } else {
    $property setValue $value
  }
}

# registers behind each clock gate, through the tree cells below it
proc gate_registers {gate} {
  set registers {}
  set pending [list [[$gate findITerm GCLK] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_s?df} $master]} {
        lappend registers $inst
      } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
        lappend pending [[$inst findITerm [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]] getNet]
      }
    }
  }
  return $registers
}

# targets: each port clock gate where the registers behind it take release 3.0's mean arrival, and each other gate
# of clk_core whose registers reach further than the spread margin from the registers' mean, brought back inside it
set targets {}
set port_gates {}
foreach {gate_name slow typical fast} $interface_register_targets {
  set gate [interface_instance $gate_name]
  set registers [lmap register [gate_registers $gate] {
    if {![has_arrivals $register CLK]} continue
    set register
  }]
  if {![llength $registers]} {
    error "port clock gate $gate_name clocks no timed register"
  }
  set sums {0.0 0.0 0.0}
  foreach register $registers {
    set sums [lmap s $sums a [arrivals $register CLK] {expr {$s + $a}}]
  }
  set now [arrivals $gate CLK]
  lappend targets $gate_name $gate [lmap n $now s $sums t [list $slow $typical $fast] \
    {expr {$n - $s / [llength $registers] + $t}}]
  lappend port_gates $gate
}
set core_sums {0.0 0.0 0.0}
set core_count 0
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]] && [has_arrivals $inst CLK] &&
      [clock_domain [[$inst findITerm CLK] getNet]] eq "clk_core"} {
    set core_sums [lmap s $core_sums a [arrivals $inst CLK] {expr {$s + $a}}]
    incr core_count
  }
}
set core_mean [lmap s $core_sums {expr {$s / $core_count}}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || $inst in $port_gates || ![has_arrivals $inst CLK]} {
    continue
  }
  set registers [lmap register [gate_registers $inst] {
    if {![has_arrivals $register CLK]} continue
    set register
  }]
  if {![llength $registers] || [clock_domain [[$inst findITerm CLK] getNet]] ne "clk_core"} {
    continue
  }
  set now [arrivals $inst CLK]
  set shift {}
  foreach c {0 1 2} {
    set values [lmap register $registers {lindex [arrivals $register CLK] $c}]
    set late [expr {[tcl::mathfunc::max {*}$values] - [lindex $core_mean $c]}]
    set early [expr {[lindex $core_mean $c] - [tcl::mathfunc::min {*}$values]}]
    set margin [expr {$clock_spread_margin * [lindex $core_mean $c] / [lindex $core_mean 0]}]
    lappend shift [expr {$late > $margin ? $margin - $late : ($early > $margin ? $early - $margin : 0.0)}]
  }
  if {[tcl::mathfunc::max {*}[lmap v $shift {expr {abs($v)}}]] > $clock_latency_tolerance} {
    lappend targets [$inst getName] $inst [lmap n $now v $shift {expr {$n + $v}}]
  }
}

# A gate may move to another leaf net of its tree nearby whose arrival is later or earlier, and may take a chain of
# buffers and delay cells beside it, in place of the chain of an earlier pass. The present connection counts with
# its measured arrival, any other with the leaf driver's arrival, the fitted wire, the chain's library delays and
# the gate's residuals: what the measured arrival holds beyond the estimate of the present connection, the own
# net's departure from the fit, and the chain cells' departure from the library, which stays with the gate's place. A gate changes only
# where the estimate gains a third of its error, so that an estimate's error does not undo a pass's gain.
set before [layout_snapshot]
remove_fillers
global_route -start_incremental
set report [open $::env(CLOCK_REPORT) w]
puts $report [format "wire fit over %d clock pins: %s" $fit_n \
  [join [lmap model $wire_model corner $corners {lassign $model o s; format "%s %.4f + %.6f ns/um" $corner $o $s}] ", "]]
puts $report [format "clk_core register mean %s over %d registers" [join [lmap m $core_mean {format %.3f $m}]] $core_count]
set added 0
set clock_latency_trunk_error 0.1
foreach {gate_name gate target} $targets {
  set clock_term [$gate findITerm CLK]
  set now [arrivals $gate CLK]
  set error [lmap a $now t $target {expr {$a - $t}}]
  set keep_error [tcl::mathfunc::max {*}[lmap e $error {expr {abs($e)}}]]
  set kind [expr {$gate in $port_gates ? "port" : "spread"}]
  if {$keep_error <= $clock_latency_tolerance} {
    puts $report [format "%s (%s): %s kept" $gate_name $kind [join [lmap e $error {format %+.3f $e}]]]
    continue
  }

  # the tree net ahead of an earlier chain
  set net [$clock_term getNet]
  set driver [[$net getFirstOutput] getInst]
  set chain_delays {0.0 0.0 0.0}
  set old_chain {}
  while {[string match clock_latency_* [$driver getName]]} {
    set chain_delays [lmap a $chain_delays b [dict get $clock_latency_cells [[$driver getMaster] getName]] {expr {$a + $b}}]
    lappend old_chain $driver
    set net [[$driver findITerm A] getNet]
    set driver [[$net getFirstOutput] getInst]
  }
  set root [tree_root $net]
  set residual [lmap n $now a [arrivals $driver [output_pin $driver]] w [wire_delays [distance $driver $gate]] \
    c $chain_delays {expr {$n - $a - $w - $c}}]

  # The residual without a chain and the chain's excess over it are kept on the gate from pass to pass, so that a
  # chain's departure from the library, once measured, counts in the next choice.
  if {[llength $old_chain]} {
    set plain [stored_residual $gate clock_latency_plain $residual]
    store_residual $gate clock_latency_chain [lmap r $residual p $plain {expr {$r - $p}}]
  } else {
    set plain $residual
    store_residual $gate clock_latency_plain $plain
  }
  set chain_excess [stored_residual $gate clock_latency_chain {0.0 0.0 0.0}]

  # The gate's own tree net is a candidate whether or not it is a leaf net. A gate outside the spread may also take
  # a buffer tapped from a net higher up its tree, beside that net's driver, so that the net takes one input and no
  # long wire. A port gate may only where it is off by more than a tenth of a nanosecond: on one layout such taps
  # for every port gate missed their estimates by up to 0.16 ns at the slow corner and did not settle in three
  # passes.
  set candidates [list [list $net $driver {} own]]
  foreach leaf $leaf_nets {
    if {[lindex $leaf 0] ne $net} {
      lappend candidates [concat $leaf leaf]
    }
  }
  if {$kind eq "spread" || $keep_error > $clock_latency_trunk_error} {
    foreach trunk $trunk_nets {
      if {[lindex $trunk 0] ne $net} {
        lappend candidates [concat $trunk trunk]
      }
    }
  }
  set best {}
  set best_score inf
  foreach leaf $candidates {
    lassign $leaf candidate_net candidate_driver sinks candidate_kind
    set d [distance $candidate_driver $gate]
    if {$candidate_net ne $net && ([tree_root $candidate_net] ne $root || $d > $clock_latency_radius)} {
      continue
    }
    # The residual without a chain belongs to the gate's own net, whose wire and load it measures, so another net
    # is taken at the fit alone.
    set base [lmap a [arrivals $candidate_driver [output_pin $candidate_driver]] w [wire_delays $d] r $plain \
      {expr {$a + $w + ($candidate_net eq $net ? $r : 0.0)}}]
    foreach chain $chains {
      lassign $chain cells delays
      if {$candidate_kind eq "trunk" && ![llength $cells]} {
        continue
      }
      if {[llength $cells]} {
        set estimate [lmap b $base c $delays x $chain_excess {expr {$b + $c + $x}}]
      } else {
        set estimate $base
      }
      set worst [tcl::mathfunc::max {*}[lmap e $estimate t $target {expr {abs($e - $t)}}]]
      # fewer cells first, then a shorter wire, among choices within a picosecond
      set score [expr {$worst + 0.001 * [llength $cells] + 0.000001 * $d}]
      if {$score < $best_score} {
        set best_score $score
        set best [list $candidate_net $cells $estimate $d $worst $candidate_kind $candidate_driver]
      }
    }
  }
  lassign $best chosen_net cells expected d worst chosen_kind chosen_driver
  if {$worst > 2.0 / 3.0 * $keep_error} {
    puts $report [format "%s (%s): %s kept, best estimate %s" $gate_name $kind \
      [join [lmap e $error {format %+.3f $e}]] [join [lmap e $expected t $target {format %+.3f [expr {$e - $t}]}]]]
    continue
  }

  # the earlier chain out, and the new chain beside the gate
  $clock_term disconnect
  foreach inst $old_chain {
    set output_net [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
  }
  set feed $chosen_net
  lassign [$gate getLocation] x y
  set first 1
  foreach cell $cells {
    # names of an earlier pass may still be in use
    while {[$block findInst clock_latency_[incr added]] ne "NULL" || [$block findNet clock_latency_${added}_out] ne "NULL"} {
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] clock_latency_$added]
    set output [odb::dbNet_create $block clock_latency_${added}_out]
    $output setSigType CLOCK
    [$inst findITerm A] connect $feed
    [$inst findITerm X] connect $output
    if {$first && $chosen_kind eq "trunk"} {
      $inst setLocation {*}[$chosen_driver getLocation]
    } else {
      $inst setLocation $x $y
    }
    set first 0
    $inst setPlacementStatus PLACED
    set feed $output
  }
  $clock_term connect $feed
  puts $report [format "%s (%s): %s, on %s %s at %.0f um with %s, expected %s" $gate_name $kind \
    [join [lmap e $error {format %+.3f $e}]] $chosen_kind [$chosen_net getName] $d \
    [expr {[llength $cells] ? [join $cells] : "no cell"}] [join [lmap e $expected t $target {format %+.3f [expr {$e - $t}]}]]]
}
# clock cells that a move left without load, up their chains
set removed 1
set unloaded 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm [expr {[string match sg13g2_inv_* [[$inst getMaster] getName]] ? "Y" : "X"}]]
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] ||
        [llength [$net getITerms]] > 1} {
      continue
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    incr unloaded
  }
}
puts $report "clock cells without load removed: $unloaded"
close $report

# route the changes
detailed_placement
check_placement -verbose
lassign [unroute_changes $before] changed_cells touched_nets
puts [format "clock latency: %d cells added or moved, %d nets routed again" $changed_cells $touched_nets]
global_route -end_incremental
filler_placement $filler_cells
global_connect
check_placement -verbose
set covers [cover_spare_outputs]
detailed_route -output_drc $build_dir/reports/clock_latency_drc.rpt \
  -bottom_routing_layer $signal_layer_bottom -top_routing_layer $signal_layer_top -verbose 1
uncover_spare_outputs $covers

write_db $::env(CLOCK_OUT)
write_def [file rootname $::env(CLOCK_OUT)].def
