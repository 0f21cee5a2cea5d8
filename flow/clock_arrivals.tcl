source [file join [file dirname [info script]] settings.tcl]
set corner $::env(CORNER)

# one corner alone, on the open extractor's parasitics, as the timing models read it
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram_master}_[string map {m40C m55C} $corner].lib
read_db $::env(CLOCK_DB)
read_spef $::env(CLOCK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)

# late rising arrival at every clock pin and every clock cell output
# Sinks are flops, clock gates and SRAMs. Drivers are the tree's buffers, inverters and delay cells and the gates'
# outputs.
set out [open $::env(CLOCK_ARRIVALS) w]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_s?df} $master]} {
    set pins {CLK}
  } elseif {$master eq "sg13g2_slgcp_1"} {
    set pins {CLK GCLK}
  } elseif {$master eq $sram_master} {
    set pins {A_CLK}
  } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
    set net [[$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set pins [expr {[string match *inv* $master] ? "Y" : "X"}]
  } else {
    continue
  }
  foreach pin $pins {
    set sta_pin [get_pins [$inst getName]/$pin]
    set arrival [get_property $sta_pin arrival_max_rise]
    if {$arrival eq ""} {
      continue
    }
    puts $out "[$inst getName]\t$pin\t$arrival"
  }
}
close $out
