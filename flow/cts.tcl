source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/corners.tcl
read_db $build_dir/3_place.odb
read_constraints
set_signal_layers

# port buffers
buffer_ports

# port buffers as release 3.0's
# The models' tables follow the cell at each port, so each port buffer takes the cell that release 3.0 ended with
# and is kept from repair, which meets the port timing behind it.
source $flow_dir/port_cells.tcl
foreach {name cell} $port_cells {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  set buffers {}
  foreach iterm [$net getITerms] {
    lappend buffers [$iterm getInst]
  }
  if {[llength $buffers] != 1} {
    error "port $name reaches [llength $buffers] cells, not one buffer"
  }
  set buffer [lindex $buffers 0]
  replace_cell [get_cells [$buffer getName]] $cell
  set_dont_touch [get_cells [$buffer getName]]
}
source $flow_dir/interface_places.tcl
if {"chains" in $interface_copy} {
  source $flow_dir/interface_chains.tcl
} else {
  # Without release 3.0's port paths, each port buffer still takes release 3.0's place beside its pin, so that the
  # pin sees the buffer's input and not a wire across the block.
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach {port direction register pin cells} $interface_chains {
    lassign [lindex $cells [expr {$direction eq "input" ? 0 : "end"}]] cell x y orient
    set buffer [[lindex [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] 0] getInst]
    $buffer setOrient [dict get $def_orients $orient]
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus FIRM
  }
}
detailed_placement
estimate_parasitics -placement

# clock trees
# The library's fanout limit of 8 holds on clock nets too, so no leaf cluster may be larger. The layout tool's
# own options, such as its skew limit, come from its hook file.
# The SRAM clock pins stay where the tree puts them, ahead of their capture registers. At 7.5 ns the A_DOUT
# capture paths keep only 0.1 to 0.25 ns of setup slack, most of it that lead, so a buffer level more or less on
# an SRAM's clock breaks its read capture or, at the fast corner, its input hold. make sram-clock reports both
# on this stage's database.
set tree_options {}
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -buf_list $cts_buffer_cells {*}$tree_options

# roots at the clock pins
# The builder places each tree's root amid its registers, 180 um from the clk_core pin and 250 um from clk_reg, and
# may hang clock gates on the pin net itself, so the wire would load the chip's clock net. A buffer next to each pin
# takes everything that the pin drove.
proc buffer_clock_pin {port_name root_cell} {
  set block [ord::get_db_block]
  set clock_port [$block findBTerm $port_name]
  set pin_net [$clock_port getNet]
  set tree_net [odb::dbNet_create $block ${port_name}_tree]
  $tree_net setSigType CLOCK
  if {[$pin_net getNonDefaultRule] ne "NULL"} {
    $tree_net setNonDefaultRule [$pin_net getNonDefaultRule]
  }
  foreach iterm [$pin_net getITerms] {
    $iterm disconnect
    $iterm connect $tree_net
  }
  set root [odb::dbInst_create $block [[ord::get_db] findMaster $root_cell] ${port_name}_root]
  [$root findITerm A] connect $pin_net
  [$root findITerm X] connect $tree_net
  set pin_box [$clock_port getBBox]
  set core_box [$block getCoreArea]
  set root_x [expr {max([$core_box xMin], min([$core_box xMax] - [[$root getMaster] getWidth], [$pin_box xMin]))}]
  $root setLocation $root_x [expr {[$core_box yMax] - [[$root getMaster] getHeight]}]
  $root setPlacementStatus PLACED
}
dict for {port_name root_cell} $clock_root_cells {
  buffer_clock_pin $port_name $root_cell
}
global_connect

# SRAM clocks ahead of their registers
# The tree balances each SRAM's clock pin with the registers, but at 7.5 ns the A_DOUT capture needs the SRAM to
# clock ahead of its capture registers. Each SRAM's clock gate therefore takes its clock from a net above its
# leaf, the first with the same polarity and room under the fanout limit, which moves the SRAM one or two stages
# earlier. An earlier SRAM clock only adds to its input hold.
proc clock_driver {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return NULL
  }
  return [$driver getInst]
}

proc advance_sram_clock {sram} {
  set gate [clock_driver [[$sram findITerm A_CLK] getNet]]
  while {$gate ne "NULL" && [[$gate getMaster] getName] ne "sg13g2_slgcp_1"} {
    set gate [clock_driver [[$gate findITerm A] getNet]]
  }
  if {$gate eq "NULL"} {
    error "no clock gate ahead of [$sram getName]"
  }
  set gate_clock [$gate findITerm CLK]
  set net [$gate_clock getNet]
  set inverted 0
  while {1} {
    set driver [clock_driver $net]
    if {$driver eq "NULL" || [string match *_root [$driver getName]] ||
        ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName] -> kind]} {
      puts "[$sram getName]: clock gate [$gate getName] left on its net"
      return
    }
    if {$kind eq "inv"} {
      set inverted [expr {!$inverted}]
    }
    set net [[$driver findITerm A] getNet]
    if {!$inverted && [llength [$net getITerms]] - 1 < $::cts_cluster_size} {
      break
    }
  }
  puts "[$sram getName]: clock gate [$gate getName] moved from [[$gate_clock getNet] getName] to [$net getName]"
  $gate_clock disconnect
  $gate_clock connect $net
}
dict for {role inst} [sram_instances] {
  advance_sram_clock $inst
}

# clock cells left without load
# A clock gate that moved up the tree can leave the leaf it hung on with nothing to drive, and that leaf's driver in
# turn. Such cells are removed up their chains.
set removed 1
set unloaded 0
while {$removed} {
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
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
puts "clock cells without load removed: $unloaded"
if {"clocks" in $interface_copy} {
  source $flow_dir/interface_clocks.tcl
}

# port nets held
# Each port net is kept as it is from here on, because repair once hung a reset flop on the rst_reg_n pin beside
# its buffer.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
    $net setDoNotTouch 1
  }
}

# port budgets move to the mean arrival
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_corners $build_dir/reports/cts_tree.rpt

# repair at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

write_db $build_dir/4_cts.odb
write_def $build_dir/4_cts.def
write_verilog $build_dir/4_cts.v

estimate_parasitics -placement
report_corners $build_dir/reports/cts_timing.rpt
