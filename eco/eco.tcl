set eco_dir [file dirname [file normalize [info script]]]
source [file join [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "flow"}] setup.tcl]
source $flow_dir/corners.tcl
source $eco_dir/edit.tcl
source $eco_dir/query.tcl

set step_times {}
set step_start [clock milliseconds]
proc step_done {step} {
  set now [clock milliseconds]
  lappend ::step_times $step [expr {($now - $::step_start) / 1000.0}]
  set ::step_start $now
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

set base_cells [dict create]
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}
step_done read

# change list
# It runs in a scope of its own, so that its variables cannot overwrite the stage's.
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set changes_file [env_or ECO_CHANGES eco/empty.tcl]
apply {{file} {source $file}} $changes_file
step_done changes

# Every pin of a taken spare must be driven, by its old tie or by the change.
foreach name $eco_spares {
  foreach iterm [[find_inst $name] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      error "ECO: pin [[$iterm getMTerm] getName] of spare $name is open"
    }
  }
}

# No net that the change touched may pass the library's fanout limit, since no buffer may be added.
foreach name [dict keys $eco_changed_nets] {
  set net [$block findNet $name]
  if {[load_count $net] > $cts_cluster_size} {
    error "ECO: $name drives [load_count $net] loads, over the fanout limit of $cts_cluster_size"
  }
}

# The nets whose pins changed lose their wires, and only they are routed again.
foreach name [lsort [dict keys $eco_changed_nets]] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
step_done global_route

# detailed route
# The router moves routed neighbours to make way, even held ones, unless their wires are fixed. Every other signal
# net is fixed for the route, so that a spare pin under a neighbour's wire stays unreachable and the change list
# takes another spare. Antenna faults are cured by moving wire to another layer, never by a diode or a repeater.
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $eco_changed_nets [$net getName]] && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    lappend held_nets [list $net [$net getWireType]]
    $net setWireType FIXED
  }
}
if {[dict size $eco_changed_nets]} {
  set covers [cover_spare_outputs]
  set_thread_count $route_threads
  detailed_route -output_drc $build_dir/reports/eco_route_drc.rpt -bridge_antennas \
    -bottom_routing_layer $signal_layer_bottom -top_routing_layer $signal_layer_top -verbose 1
  set_thread_count $threads
  uncover_spare_outputs $covers
}
foreach held $held_nets {
  lassign $held net type
  $net setWireType $type
}
set antennas [check_antennas -report_file $build_dir/reports/eco_antennas.rpt]
step_done detailed_route

# cells
# A metal-only change leaves every cell, filler and tie where it was, with its master and orientation.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_cells $name]} {
    lappend changed "[$inst getName] added"
  } elseif {[list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]] \
      ne [dict get $base_cells $name]} {
    lappend changed "$name moved, resized or unplaced"
  }
}
foreach name [dict keys $base_cells] {
  if {[$block findInst $name] eq "NULL"} {
    lappend changed "$name removed"
  }
}
if {[llength $changed]} {
  error "ECO: the change is not metal-only: [join [lrange $changed 0 9] {; }]"
}
if {$antennas > 0} {
  error "ECO: $antennas nets break the antenna rules after the route"
}

# final database
# It is written before extraction, as in the flow.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells $filler_cells $build_dir/6_final.v
step_done write

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
read_spef $build_dir/6_final.spef
report_corners $build_dir/reports/final_timing.rpt
step_done extraction

# record
set record [open $build_dir/reports/eco_record.txt w]
puts $record "base $base_dir/6_final.odb"
puts $record "changes $changes_file"
puts $record "cells added 0, removed 0, moved 0, resized 0"
puts $record "spare cells taken [llength $eco_spares]"
foreach name $eco_spares {
  puts $record "  $name [[[find_inst $name] getMaster] getName]"
}
puts $record "connections changed [llength $eco_connections]"
foreach connection $eco_connections {
  lassign $connection inst pin old new
  puts $record [format "  %-40s %-8s %-36s -> %s" [plain_name $inst] $pin [plain_name $old] [plain_name $new]]
}
puts $record "nets rerouted [dict size $eco_changed_nets]"
foreach name [lsort [dict keys $eco_changed_nets]] {
  puts $record "  [plain_name $name]"
}
puts $record "antenna violations $antennas"
foreach {step seconds} $step_times {
  puts $record [format "step %-16s %7.1f s" $step $seconds]
}
close $record

set nets [open $build_dir/reports/eco_nets.txt w]
foreach name [lsort [dict keys $eco_changed_nets]] {
  puts $nets $name
}
close $nets

# spare cells after the change
set dbu [$block getDbUnitsPerMicron]
set taken [open $build_dir/reports/eco_spares.txt w]
set spares [open $build_dir/reports/spare_cells.txt w]
puts $spares "spare cells after the change list [file tail $changes_file], written by eco/eco.tcl"
puts $spares "instance master x_um y_um state"
set free 0
set spare_insts {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lappend spare_insts [list [$inst getName] $inst]
  }
}
foreach item [lsort -dictionary -index 0 $spare_insts] {
  lassign $item name inst
  set master [[$inst getMaster] getName]
  lassign [$inst getLocation] x y
  set state [expr {[is_tie $inst] ? "tie" : ($name in $eco_spares ? "taken" : "free")}]
  if {$state eq "free"} {
    incr free
  }
  if {$state eq "taken"} {
    puts $taken [format "%s %s %.2f %.2f" $name $master [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  puts $spares [format "%s %s %.2f %.2f %s" $name $master [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $state]
}
puts $spares "[llength $eco_spares] taken, $free free"
close $taken
close $spares
