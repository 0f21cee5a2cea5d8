# port clock gates' trees as release 3.0's
# The port registers' clock arrivals set the models' port tables at every corner, and a tree of other cells has
# another ratio between the corners. Behind each clock gate ahead of port registers, the tree that the builder
# made is therefore replaced by release 3.0's cells at release 3.0's places, each register on the cell that clocked
# it there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set copied 0
set replaced 0
foreach {gate_name cells sinks} $interface_clock_trees {
  set gate [interface_instance $gate_name]
  if {$gate eq "NULL"} {
    error "port clock gate $gate_name is not in the netlist"
  }
  set gate_net [[$gate findITerm GCLK] getNet]

  # the builder's cells behind the gate, and the registers they clock
  set old_cells {}
  set registers {}
  set pending [list $gate_net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)_} $master]} {
        lappend old_cells $inst
        lappend pending [[$inst findITerm [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]] getNet]
      } elseif {[regexp {^sg13g2_s?df} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers $inst
      } else {
        error "clock gate $gate_name drives [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $registers] != [llength $sinks] / 2} {
    error "clock gate $gate_name clocks [llength $registers] registers, release 3.0's [expr {[llength $sinks] / 2}]"
  }
  # Port registers are kept from repair, which must not stop their clock pins from moving here.
  set kept {}
  foreach inst $registers {
    if {[$inst isDoNotTouch]} {
      lappend kept $inst
      $inst setDoNotTouch 0
    }
    [$inst findITerm CLK] disconnect
  }
  foreach inst $old_cells {
    set master [[$inst getMaster] getName]
    set net [[$inst findITerm [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr replaced
  }

  # release 3.0's cells, parents first
  set nets [dict create $gate_name $gate_net]
  foreach {name parent cell x y orient} $cells {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] interface_clock_[incr copied]]
    $inst setOrient [dict get $def_orients $orient]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    set net [odb::dbNet_create $block interface_clock_${copied}_out]
    $net setSigType CLOCK
    [$inst findITerm A] connect [dict get $nets $parent]
    [$inst findITerm [expr {[string match sg13g2_inv_* $cell] ? "Y" : "X"}]] connect $net
    dict set nets $name $net
  }
  foreach {name parent} $sinks {
    set inst [interface_instance $name]
    if {$inst eq "NULL" || [lsearch -exact $registers $inst] < 0} {
      error "register $name is not behind clock gate $gate_name"
    }
    [$inst findITerm CLK] connect [dict get $nets $parent]
  }
  foreach inst $kept {
    $inst setDoNotTouch 1
  }
}
puts "interface clocks: [expr {[llength $interface_clock_trees] / 3}] gates, $replaced tree cells replaced by $copied of release 3.0's"
