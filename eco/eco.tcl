set eco_dir [file dirname [file normalize [info script]]]
source [file join [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "flow"}] setup.tcl]
source $flow_dir/corners.tcl
source $eco_dir/edit.tcl
source $eco_dir/place.tcl
source $eco_dir/scan.tcl

set step_times {}
set step_start [clock milliseconds]
proc step_done {step} {
  set now [clock milliseconds]
  set seconds [expr {($now - $::step_start) / 1000.0}]
  lappend ::step_times $step $seconds
  puts [format "ECO step %s: %.1f s" $step $seconds]
  set ::step_start $now
}

proc total_capacitance {net_name} {
  with_output_to_variable text {report_net -digits 4 $net_name}
  if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
    error "ECO: no capacitance reported for $net_name"
  }
  if {$high eq ""} {
    set high $low
  }
  return [format "%.1f to %.1f fF" [expr {$low * 1000}] [expr {$high * 1000}]]
}

proc wire_size {net} {
  set wire [$net getWire]
  return [expr {$wire eq "NULL" ? {} : [list [$wire getLength] [$wire count]]}]
}

# Every net that a new cell joins, and every new net, loses its wires, so that the end of the incremental
# session routes it anew.
proc release_changed_wires {base_insts base_wires} {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {![dict exists $base_wires [$net getName]]} {
      mark_changed $net
      continue
    }
    foreach iterm [$net getITerms] {
      if {![dict exists $base_insts [[$iterm getInst] getName]]} {
        mark_changed $net
        break
      }
    }
  }
  foreach name [dict keys $::eco_changed_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

proc route_in_detail {report_file} {
  set_thread_count $::route_threads
  utl::teeStringBegin
  detailed_route -output_drc $report_file \
    -bottom_routing_layer $::signal_layer_bottom -top_routing_layer $::signal_layer_top -verbose 1
  set text [utl::teeStringEnd]
  set_thread_count $::threads
  set wire unknown
  set vias unknown
  regexp {Total wire length = ([0-9.]+)} $text -> wire
  regexp {Total number of vias = ([0-9]+)} $text -> vias
  set counts [regexp -all -inline {Number of violations = ([0-9]+)} $text]
  return [list $wire $vias [expr {[llength $counts] ? [lindex $counts end] : "unknown"}]]
}

proc first_lines {file count} {
  set channel [open $file]
  set lines [lrange [split [read $channel] \n] 0 $count-1]
  close $channel
  return [join $lines \n]
}

# base database
set base_dir [env_or BASE_DIR build/pct]
read_db $base_dir/6_final.odb
set ::clock_tree_built 1
read_constraints
set_signal_layers
set block [ord::get_db_block]
set threads [env_or THREADS 4]
set route_threads [env_or ROUTE_THREADS 8]

read_spef $base_dir/6_final.spef
set clock_load_before [total_capacitance clk_reg]
step_done read

# base held in place
set base_insts [dict create]
set base_status [dict create]
foreach inst [$block getInsts] {
  dict set base_insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  dict set base_status [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus FIRM
}
set base_wires [dict create]
foreach net [$block getNets] {
  dict set base_wires [$net getName] [wire_size $net]
}
step_done base_fixed

# change list
# The router follows every edit from here on. The change list runs in a scope of its own, so that its variables
# cannot overwrite the stage's.
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set changes_file [env_or ECO_CHANGES eco/changes.tcl]
apply {{file} {source $file}} $changes_file
puts "ECO changes: [llength $eco_cells] cells, [llength $eco_flops] of them flops, [llength $eco_nets] nets,\
  [llength $eco_spares] spare cells"
foreach name $eco_spares {
  foreach iterm [[find_inst $name] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      error "ECO: the change list leaves [[$iterm getMTerm] getName] of spare $name open"
    }
  }
}
step_done changes

index_free_space
place_cells $eco_cells
step_done placement

# clock and reset of the new flops
# A clock leaf, scan enable net or tie net takes a new load only below the fanout limit that the clock leaves
# are built to, because their drivers stay as they are. The ties of the spare groups are held for their spares.
set fanout_limit $cts_cluster_size
set clock_flops [ungated_flops clk_core]
set ties {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_tiehi" && ![$inst isDoNotTouch]} {
    lappend ties $inst
  }
}
set tie_reach [expr {25 * [$block getDbUnitsPerMicron]}]
set tie_index 0
foreach name $eco_flops {
  set flop [find_inst $name]
  set point [inst_point $flop]

  set leaf [nearest_with_room $point $clock_flops CLK $fanout_limit]
  if {$leaf eq {}} {
    error "ECO: no clk_core leaf has room for $name"
  }
  set net [[$leaf findITerm CLK] getNet]
  [$flop findITerm CLK] connect $net
  mark_changed $net

  set tie [nearest_with_room $point $ties L_HI $fanout_limit]
  if {$tie eq {} || [distance $point [inst_point $tie]] > $tie_reach} {
    set net [new_net eco_tie_high_$tie_index]
    set tie [new_cell eco_tie_$tie_index sg13g2_tiehi [list L_HI $net]]
    place_at $tie {*}$point
    lappend ties $tie
    incr tie_index
  }
  set net [[$tie findITerm L_HI] getNet]
  [$flop findITerm RESET_B] connect $net
  mark_changed $net
}

# scan chains of the base
set chain_domains [dict create]
set chain_counts [dict create]
set report [open $base_dir/reports/scan_chains.txt]
foreach line [split [read $report] \n] {
  if {[regexp {^chain (\d+) (\S+) (\d+) flops} $line -> index domain count]} {
    dict set chain_domains $index $domain
    dict set chain_counts $index $count
  }
}
close $report

set chains [dict create]
set chain_ends [dict create]
dict for {index domain} $chain_domains {
  lassign [net_driver [[$block findBTerm "scan_out\[$index\]"] getNet]] kind driver
  if {$kind ne "cell" || ![is_repeater [$driver getInst]]} {
    error "ECO: scan_out\[$index\] is not driven by an output buffer"
  }
  set end_pin [input_of [$driver getInst]]
  set flops {}
  set source [scan_source [$end_pin getNet]]
  while {[lindex $source 0] eq "flop"} {
    lappend flops [lindex $source 1]
    set source [scan_source [[[lindex $source 1] findITerm SCD] getNet]]
  }
  if {$source ne [list port "scan_in\[$index\]"] || [llength $flops] != [dict get $chain_counts $index]} {
    error "ECO: chain $index traces back to [lindex $source 1] over [llength $flops] flops,\
      where the base report has [dict get $chain_counts $index]"
  }
  dict set chains $index [lreverse $flops]
  dict set chain_ends $index $end_pin
}

# new flops into the nearest links
# A link is two neighbours of a clk_core chain, or its last flop and the output buffer of scan_out. The new flop
# never follows a synchronizer's first stage, and never ends a chain if it is one.
foreach name $eco_flops {
  set flop [find_inst $name]
  set point [inst_point $flop]
  set outside [takes_outside_data $flop clk_core]
  set best {}
  set best_detour inf
  dict for {index flops} $chains {
    if {[dict get $chain_domains $index] ne "clk_core"} {
      continue
    }
    set count [llength $flops]
    for {set position 0} {$position < $count} {incr position} {
      set from [lindex $flops $position]
      if {$position + 1 < $count} {
        set sink [[lindex $flops $position+1] findITerm SCD]
      } elseif {$outside} {
        continue
      } else {
        set sink [dict get $chain_ends $index]
      }
      set from_point [inst_point $from]
      set sink_point [pin_point $sink]
      set detour [expr {[distance $from_point $point] + [distance $point $sink_point] - [distance $from_point $sink_point]}]
      if {$detour < $best_detour && ![takes_outside_data $from clk_core]} {
        set best_detour $detour
        set best [list $index $position $sink]
      }
    }
  }
  if {$best eq {}} {
    error "ECO: no clk_core chain link takes $name"
  }
  lassign $best index position sink
  set flops [dict get $chains $index]
  set from [lindex $flops $position]

  set net [$sink getNet]
  [$flop findITerm SCD] connect $net
  mark_changed $net
  $sink disconnect
  set net [[$flop findITerm Q] getNet]
  $sink connect $net
  mark_changed $net

  set neighbours [list $from]
  if {[[$sink getMTerm] getName] eq "SCD"} {
    lappend neighbours [$sink getInst]
  }
  set enable [nearest_with_room $point $neighbours SCE $fanout_limit]
  if {$enable eq {}} {
    set enable [nearest_with_room $point [concat {*}[dict values $chains]] SCE $fanout_limit]
  }
  set net [[$enable findITerm SCE] getNet]
  [$flop findITerm SCE] connect $net
  mark_changed $net

  dict set chains $index [linsert $flops $position+1 $flop]
  puts "ECO: $name joins chain $index after [$from getName], clocked from [[[$flop findITerm CLK] getNet] getName]"
}

set report [open $build_dir/reports/scan_chains.txt w]
dict for {index flops} $chains {
  puts $report "chain $index [dict get $chain_domains $index] [llength $flops] flops\
    from [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
}
close $report
step_done stitch

# new loads on base nets
# Repair leaves base drivers as they are. Where new loads take a base net over the fanout limit, they move
# behind a new buffer, which repair may size and buffer further.
set branch_index 0
foreach name [dict keys $eco_changed_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [load_count $net] <= $fanout_limit} {
    continue
  }
  lassign [net_driver $net] kind driver
  if {$kind ne "cell" || ![dict exists $base_insts [[$driver getInst] getName]]} {
    continue
  }
  set new_loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![dict exists $base_insts [[$iterm getInst] getName]]} {
      lappend new_loads $iterm
    }
  }
  if {[load_count $net] - [llength $new_loads] + 1 > $fanout_limit} {
    puts "ECO: [$net getName] keeps [load_count $net] loads, because too few of them are new to split them off"
    continue
  }
  set branch [new_net eco_branch_$branch_index]
  foreach iterm $new_loads {
    reconnect [[$iterm getInst] getName] [[$iterm getMTerm] getName] $branch
  }
  new_cell eco_branch_buffer_$branch_index sg13g2_buf_1 [list A $net X $branch]
  place_cells [list eco_branch_buffer_$branch_index]
  incr branch_index
}
step_done fanout

# global routes of the edits
release_changed_wires $base_insts $base_wires
global_route -end_incremental
estimate_parasitics -global_routing
report_corners $build_dir/reports/eco_before_repair.rpt
step_done global_route

# closing repair on the new cells
# Every base cell, and every net that no new cell drives, is held, so that repair can only size new cells and
# buffer their nets.
set held_nets {}
foreach net [$block getNets] {
  lassign [net_driver $net] kind driver
  if {$kind eq "cell" && ![dict exists $base_insts [[$driver getInst] getName]]} {
    continue
  }
  if {![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
set held_insts {}
foreach inst [$block getInsts] {
  if {[dict exists $base_insts [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_insts $inst
  }
}

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin

foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach inst $held_insts {
  $inst setDoNotTouch 0
}
legalize_new_cells $base_insts
release_changed_wires $base_insts $base_wires
global_route -end_incremental
estimate_parasitics -global_routing
report_corners $build_dir/reports/eco_global_route_timing.rpt
step_done repair

# detailed route
# Fillers go in first, as in the flow, and the router then routes around them.
filler_placement -prefix ECO_FILLER_ $filler_cells
global_connect
index_free_space
lassign [route_in_detail $build_dir/reports/eco_route_drc.rpt] wire_length vias violations
step_done detailed_route

# antennas
# The router cures most antenna faults itself. Diodes that repair adds go on free sites like the new cells, and
# the route runs again.
set antenna_rounds 0
set antenna_count [check_antennas -report_file $build_dir/reports/eco_route_antennas.rpt]
while {$antenna_count > 0 && $antenna_rounds < 3} {
  incr antenna_rounds
  global_route -start_incremental
  repair_antennas $antenna_cell
  legalize_new_cells $base_insts
  global_route -end_incremental
  filler_placement -prefix ECO_FILLER_ $filler_cells
  global_connect
  index_free_space
  lassign [route_in_detail $build_dir/reports/eco_route_drc.rpt] wire_length vias violations
  set antenna_count [check_antennas -report_file $build_dir/reports/eco_route_antennas.rpt]
}
step_done antennas

# placement checks
check_placement -verbose -report_file_name $build_dir/reports/eco_placement.rpt
set moved {}
set removed {}
dict for {name place} $base_insts {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    if {$name ni $fillers_removed} {
      lappend removed $name
    }
    continue
  }
  if {[list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne $place} {
    lappend moved $name
  }
  $inst setPlacementStatus [dict get $base_status $name]
}
if {[llength $moved] || [llength $removed]} {
  error "ECO: [llength $moved] base cells moved or changed (such as [lindex $moved 0]),\
    [llength $removed] removed (such as [lindex $removed 0])"
}

# final database
# It is written before extraction, as in the flow.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells $filler_cells $build_dir/6_final.v
step_done write

# extracted timing
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
read_spef $build_dir/6_final.spef
report_corners $build_dir/reports/final_timing.rpt
set final_antennas [check_antennas -report_file $build_dir/reports/final_antennas.rpt]
set clock_load_after [total_capacitance clk_reg]
step_done extraction

# record
set added [dict create]
set fillers_added 0
set added_list [open $build_dir/reports/eco_cells.txt w]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[dict exists $base_insts [$inst getName]]} {
    continue
  }
  if {$master_name in $filler_cells} {
    incr fillers_added
  } else {
    dict incr added $master_name
    puts $added_list "[$inst getName] $master_name"
  }
}
close $added_list
set base_fillers_removed 0
foreach name $fillers_removed {
  if {[dict exists $base_insts $name]} {
    incr base_fillers_removed
  }
}
set nets_created 0
set nets_changed 0
set nets_moved 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $base_wires $name]} {
    incr nets_created
  } elseif {[dict exists $eco_changed_nets $name]} {
    incr nets_changed
  } elseif {[wire_size $net] ne [dict get $base_wires $name]} {
    incr nets_moved
  }
}

set record [open $build_dir/reports/eco_record.txt w]
puts $record "base $base_dir/6_final.odb"
puts $record "changes $changes_file"
puts $record ""
puts $record "cells added [::tcl::mathop::+ 0 {*}[dict values $added]]"
foreach master_name [lsort [dict keys $added]] {
  puts $record [format "  %-24s %d" $master_name [dict get $added $master_name]]
}
puts $record "spare cells taken [llength $eco_spares]"
puts $record "cells removed $base_fillers_removed, all fillers ($fillers_added fillers placed in the gaps left)"
puts $record "base cells moved [llength $moved]"
puts $record "nets created $nets_created"
puts $record "nets rerouted [expr {$nets_created + $nets_changed + $nets_moved}]:\
  $nets_created new, $nets_changed base nets whose pins changed, $nets_moved base nets that the router moved"
puts $record "clk_reg pin load before $clock_load_before, after $clock_load_after"
puts $record "router wire length $wire_length um, vias $vias, violations $violations,\
  antenna repair rounds $antenna_rounds, antenna violations $final_antennas"
puts $record ""
puts $record "timing on global routes after repair"
puts $record [first_lines $build_dir/reports/eco_global_route_timing.rpt 2]
puts $record "timing on extracted parasitics"
puts $record [first_lines $build_dir/reports/final_timing.rpt 2]
puts $record ""
foreach {step seconds} $step_times {
  puts $record [format "step %-16s %7.1f s" $step $seconds]
}
close $record
