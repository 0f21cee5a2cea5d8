# port registers, chain ends and port clock gates at release 3.0's places
# The models' port tables follow the wires between each pin and its register, so every register that a port
# reaches through buffers alone, the first and last flop of each scan chain, the clock gates ahead of them and every
# register behind those gates take release 3.0's cells and places. They stay fixed from here on, and the placer
# arranges their logic round them. Names are matched without the register suffix, which follows the enable.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_ends {}
foreach {index first last} $scan_chain_ends {
  lappend chain_ends $first $last
}
set missing {}
set fixed 0
foreach {name cell x y orient} $interface_registers {
  if {"registers" ni $interface_copy && $name ni $chain_ends} {
    continue
  }
  incr fixed
  set inst [interface_instance $name]
  if {$inst eq "NULL"} {
    lappend missing $name
    continue
  }

  # Six write data flops also drive an SRAM, and leave its strip for the pin as in release 3.0.
  if {[$inst getGroup] ne "NULL"} {
    [$inst getGroup] removeInst $inst
  }
  if {[[$inst getMaster] getName] ne $cell} {
    replace_cell [get_cells [$inst getName]] $cell
  }
  $inst setOrient [dict get $def_orients $orient]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# Each output port register's scan successor of release 3.0 takes its place too where the netlist still has it.
set successors 0
foreach {register name cell x y orient} [expr {"registers" in $interface_copy ? $interface_scan_successors : {}}] {
  set inst [interface_instance $name]
  if {$inst eq "NULL" || [$inst getPlacementStatus] eq "FIRM"} {
    continue
  }
  if {[$inst getGroup] ne "NULL"} {
    [$inst getGroup] removeInst $inst
  }
  if {[[$inst getMaster] getName] ne $cell} {
    replace_cell [get_cells [$inst getName]] $cell
  }
  $inst setOrient [dict get $def_orients $orient]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  incr successors
}
puts "interface cells: $successors scan successors of port registers fixed at release 3.0's places"
if {[llength $missing]} {
  error "[llength $missing] interface cells are not in the netlist: [lrange $missing 0 4]"
}
puts "interface cells: $fixed fixed at release 3.0's places"
