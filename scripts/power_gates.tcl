read_db $::env(POWER_ODB)
set block [ord::get_db_block]
set out [open $::env(POWER_GATES) w]

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] drives no net"
}

# driven nets and their fanout
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getIoType] ne "OUTPUT"} continue
    set fanout [expr {[$net getITermCount] + [$net getBTermCount] - 1}]
    puts $out [join [list driver [$inst getName] [[$iterm getMTerm] getName] [$net getName] $fanout] \t]
  }
}

# clock networks from the ports
# Each net and sink carries the nearest clock gate above it, or a dash.
set queue {}
foreach clock {clk_core clk_reg} {
  lappend queue [list [$block findNet $clock] $clock -]
}
set clock_nets {}
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net clock gate
  puts $out [join [list net [$net getName] $clock $gate] \t]
  lappend clock_nets [string map {\\ {}} [$net getName]]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      puts $out [join [list tree [$inst getName] $master $clock $gate] \t]
      lappend queue [list [output_net $inst] $clock $gate]
    } elseif {$master eq "sg13g2_slgcp_1" && $pin eq "CLK"} {
      puts $out [join [list gate [$inst getName] $master $clock $gate] \t]
      lappend queue [list [output_net $inst] $clock [$inst getName]]
    } else {
      puts $out [join [list sink [$inst getName] $master $clock $gate $pin] \t]
    }
  }
}
close $out

# routed length of the clock nets
report_wire_length -net $clock_nets -detailed_route -file $::env(POWER_WIRES)
