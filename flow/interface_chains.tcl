# port paths as release 3.0's
# Between each port buffer and its register, release 3.0 ended with a few repair and hold buffers whose cells and
# places set the models' port tables. Each such path is built again with release 3.0's cells at release 3.0's
# places, the buffers that the placement repair left there are removed, and the path is kept from repair.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc place_interface_cell {inst cell x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient [dict get $::def_orients $orient]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# buffers left without load, up the driver chain
proc remove_unloaded_buffers {net} {
  set removed 0
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver {}
    set others 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr others
      }
    }
    if {$others || $driver eq "" || ![regexp {^sg13g2_(buf|dlygate|dlyb)} [[$driver getMaster] getName]] ||
        [$driver isDoNotTouch]} {
      break
    }
    set next [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $next
  }
  return $removed
}

set built 0
set registers {}
set removed 0
foreach {port direction register pin cells} $interface_chains {
  set port_net [[$block findBTerm $port] getNet]
  set port_buffer [[lindex [$port_net getITerms] 0] getInst]
  set register_term [[interface_instance $register] findITerm $pin]
  $port_buffer setDoNotTouch 0
  set prefix interface_[regsub -all {\W} $port _]
  set index 0
  set kept {}
  if {$direction eq "input"} {
    place_interface_cell $port_buffer {*}[lindex $cells 0]
    set net [[$port_buffer findITerm X] getNet]
    set old_net [$register_term getNet]
    $register_term disconnect
    foreach cell [lrange $cells 1 end] {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $cell 0]] ${prefix}_$index]
      place_interface_cell $buffer {*}$cell
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $block ${prefix}_${index}_out]
      [$buffer findITerm X] connect $net
      lappend kept $buffer $net
      incr index
    }
    $register_term connect $net
  } else {
    place_interface_cell $port_buffer {*}[lindex $cells end]
    set net [$register_term getNet]
    set port_input [$port_buffer findITerm A]
    set old_net [$port_input getNet]
    $port_input disconnect
    foreach cell [lrange $cells 0 end-1] {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $cell 0]] ${prefix}_$index]
      place_interface_cell $buffer {*}$cell
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $block ${prefix}_${index}_out]
      [$buffer findITerm X] connect $net
      lappend kept $buffer $net
      incr index
    }
    $port_input connect $net
  }
  foreach object [concat $kept [list $port_buffer]] {
    $object setDoNotTouch 1
  }
  lappend registers [interface_instance $register]
  if {$old_net ne "NULL" && $old_net ne $net} {
    incr removed [remove_unloaded_buffers $old_net]
  }
  incr built
}
foreach inst $registers {
  $inst setDoNotTouch 1
}
puts "interface paths: $built built as release 3.0's, $removed placement buffers removed"
