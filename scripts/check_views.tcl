package require json

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set views_dir [env_or VIEWS_DIR build/pct/views]
set layout_def [env_or LAYOUT_DEF build/pct/6_final.def]
set signoff_dir [env_or SIGNOFF_OUT build/signoff/pct]
set check_dir [env_or CHECK_DIR build/pct/checks/views]
set corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
set period_bound 0.020
set port_bound 0.020
set passed 0
set failed 0

proc item {name script} {
  if {[catch {uplevel #0 $script} detail]} {
    puts "FAIL $name: $detail"
    incr ::failed
    return 0
  }
  puts "PASS $name: $detail"
  incr ::passed
  return 1
}

proc finish {} {
  puts "$::passed passed, $::failed failed"
  exit [expr {$::failed > 0}]
}

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# one session a corner
# Each corner needs its own libraries and port delays, and a session links one design, so the script runs itself
# once a corner and adds up the results.
if {![info exists ::env(CORNER)]} {
  foreach corner $corners {
    set ::env(CORNER) $corner
    catch {exec openroad -exit -no_init -no_splash -threads 1 [info script] 2>@1} output
    set counted 0
    foreach line [split $output \n] {
      if {[regexp {^(\d+) passed, (\d+) failed$} $line -> corner_passed corner_failed]} {
        incr passed $corner_passed
        incr failed $corner_failed
        set counted 1
      } elseif {[regexp {^(PASS|FAIL|note) } $line]} {
        puts $line
      }
    }
    if {!$counted} {
      puts "FAIL session $corner: ended without a result"
      puts [join [lrange [split $output \n] end-10 end] \n]
      incr failed
    }
  }
  finish
}

set corner $::env(CORNER)
set timing_dir $signoff_dir/timing/func/$corner
set model_file $views_dir/pct_top_$corner.lib
foreach file [list $signoff_dir/report.json $timing_dir/sta.tsv $timing_dir/effective.sdc $model_file \
    $views_dir/pct_top.v $views_dir/pct_top.lef $layout_def] {
  if {![file readable $file]} {
    puts "FAIL read $corner: cannot read $file"
    incr failed
    finish
  }
}
source flow/settings.tcl

# sign-off's record of this layout
if {![item "record $corner" {
  set report [json::json2dict [read_file $signoff_dir/report.json]]
  set digest [lindex [exec sha256sum $layout_def] 0]
  if {$digest ni [dict values [dict get $report inputs]]} {
    error "$signoff_dir judged another layout than $layout_def"
  }
  format "%s judged %s" $signoff_dir $layout_def
}]} {
  finish
}

# sign-off's constraints and endpoint slacks
# Each slack row holds the worst path to one endpoint: side, check, whether the endpoint is a port, slack, endpoint
# and startpoint.
set slacks [dict create max {} min {}]
set reference [dict create]
foreach line [split [read_file $timing_dir/sta.tsv] \n] {
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    slack {
      dict lappend slacks [lindex $fields 1] [lrange $fields 2 6]
    }
    reference {
      dict set reference [lindex $fields 1] [lrange $fields 2 3]
    }
  }
}
set constraints [split [regsub -all {\\\n\s*} [read_file $timing_dir/effective.sdc] { }] \n]
set periods [dict create]
set clock_ports [dict create]
set derates [dict create]
foreach line $constraints {
  if {[regexp {^create_clock -name (\S+) -period (\S+) \[get_ports \{(\S+)\}\]$} $line -> clock period port]} {
    dict set periods $clock $period
    dict set clock_ports $clock $port
  } elseif {[regexp {^set_timing_derate (-cell_delay )?-(early|late) (\S+)$} $line -> cell side factor]} {
    if {$cell ne "" || ![dict exists $derates $side]} {
      dict set derates $side $factor
    }
  }
}
if {![dict size $periods] || [dict size $derates] != 2 || ![llength [dict get $slacks max]]} {
  puts "FAIL read $corner: no clocks, early and late derates or slacks in $timing_dir"
  incr failed
  finish
}

# clock domains and input cones of the layout
# The tree is followed from each clock port through buffers, inverters, delay cells and clock gates, and registers,
# clock gates and SRAMs take the clock that reaches them. Each other input is followed through logic to the pins of
# registers, latches, clock gates and SRAMs that it reaches.
proc load_layout {def_file} {
  set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
  set db [odb::dbDatabase_create]
  odb::read_lef $db $platform_dir/lef/sg13g2_tech.lef
  odb::read_lef $db $platform_dir/lef/sg13g2_stdcell.lef
  odb::read_lef $db $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$::sram_master.lef
  set chip [odb::read_def [$db getTech] $def_file]
  if {$chip eq "NULL" || $chip eq ""} {
    error "cannot read $def_file"
  }
  return $db
}

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc clock_domains {block clock_ports} {
  set domain [dict create]
  dict for {clock port} $clock_ports {
    set nets [list [[$block findBTerm $port] getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [dict exists $domain [plain_name $inst]]} {
          continue
        }
        dict set domain [plain_name $inst] $clock
        if {[regexp {^sg13g2_(buf|inv|dlygate\w*|slgcp|lgcp)_} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend nets [$output getNet]
            }
          }
        }
      }
    }
  }
  return $domain
}

proc input_cones {block clock_ports} {
  set boundary [dict create]
  foreach lib [[$block getDb] getLibs] {
    foreach master [$lib getMasters] {
      set pins [lmap mterm [$master getMTerms] {$mterm getName}]
      dict set boundary [$master getName] [expr {[$master isBlock] || [llength [lsearch -all -regexp $pins {^(CLK|GATE|GATE_N)$}]]}]
    }
  }
  set cones [dict create]
  foreach bterm [$block getBTerms] {
    set port [plain_name $bterm]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL" || $port in [dict values $clock_ports]} {
      continue
    }
    set nets [list [$bterm getNet]]
    set seen [dict create]
    set ends {}
    while {[llength $nets]} {
      set nets [lassign $nets net]
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[dict get $boundary [[$inst getMaster] getName]]} {
          lappend ends [plain_name $inst]/[[$iterm getMTerm] getName]
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
    dict set cones $port $ends
  }
  return $cones
}

proc domain_of {pin} {
  set cut [string last / $pin]
  if {$cut < 0} {
    return port
  }
  set inst [string range $pin 0 [expr {$cut - 1}]]
  if {![dict exists $::domain $inst]} {
    return none
  }
  return [dict get $::domain $inst]
}

if {![item "layout $corner" {
  set layout_db [load_layout $layout_def]
  set block [[$layout_db getChip] getBlock]
  set domain [clock_domains $block $clock_ports]
  set cones [input_cones $block $clock_ports]
  odb::dbDatabase_destroy $layout_db
  set sinks 0
  foreach line [split [read_file $timing_dir/sta.tsv] \n] {
    if {[lindex [split $line \t] 0] ne "sink"} {
      continue
    }
    lassign [split $line \t] - clock pin
    if {[domain_of $pin] ne $clock} {
      error "sign-off clocks $pin by $clock, the layout's tree by [domain_of $pin]"
    }
    incr sinks
  }
  if {!$sinks} {
    error "$timing_dir/sta.tsv lists no register clock pins"
  }
  format "%d instances on the clock trees, which agree with sign-off's %d register clock pins, and the cones of %d inputs" \
    [dict size $domain] $sinks [dict size $cones]
}]} {
  finish
}

# clk_core minimum period
# The model's minimum period is the period less the worst setup slack between registers of that clock, with the
# block's setup uncertainty in it. Sign-off keeps only the worst path to each endpoint, so an endpoint whose worst
# path starts at a port or on the other clock hides its register paths. Those that could hide a worse one are
# counted in a note.
proc minimum_period {lib_file clock} {
  set text [read_file $lib_file]
  set start [string first "pin(\"$clock\")" $text]
  if {$start < 0} {
    error "$lib_file has no pin $clock"
  }
  set end [string first "pin(" $text [expr {$start + 1}]]
  set group [string range $text $start [expr {$end < 0 ? "end" : $end - 1}]]
  if {![regexp {timing_type : minimum_period;\s*rise_constraint\(scalar\) \{\s*values\("([-0-9.eE+]+)"\)} $group -> period]} {
    error "$lib_file gives $clock no minimum period"
  }
  return $period
}

item "minimum_period $corner" {
  set worst {}
  foreach row [dict get $slacks max] {
    lassign $row check at_port slack end start
    if {$check eq "setup" && !$at_port && [domain_of $start] eq "clk_core" && [domain_of $end] eq "clk_core"} {
      if {![llength $worst] || $slack < [lindex $worst 0]} {
        set worst [list $slack $start $end]
      }
    }
  }
  if {![llength $worst]} {
    error "no clk_core register path in $timing_dir/sta.tsv"
  }
  lassign $worst worst_slack start end
  set hidden 0
  foreach row [dict get $slacks max] {
    lassign $row check at_port slack end_pin start_pin
    if {$check eq "setup" && !$at_port && [domain_of $end_pin] eq "clk_core" && [domain_of $start_pin] ne "clk_core" \
        && $slack < $worst_slack} {
      incr hidden
    }
  }
  if {$hidden} {
    puts "note minimum_period $corner: $hidden clk_core endpoints show a worse path from a port or clk_reg, which may hide a register path under $worst_slack ns"
  }
  set expected [expr {[dict get $periods clk_core] - $worst_slack}]
  set model [minimum_period $model_file clk_core]
  set difference [expr {$model - $expected}]
  set text [format "model %.4f ns, sign-off %.3f - %.4f = %.4f ns (%s to %s), difference %+.1f ps (at most %.0f)" \
    $model [dict get $periods clk_core] $worst_slack $expected $start $end [expr {$difference * 1000}] \
    [expr {$period_bound * 1000}]]
  if {abs($difference) > $period_bound} {
    error $text
  }
  set text
}

# port timing with the model
# The model stands alone in a top of the same ports, with sign-off's clocks, uncertainty, drivers and loads. Each
# port delay counts from the reference register's arrival, which sign-off takes late for -max and early for -min.
# The model's clock-to-output arcs hold no derate, while its setup and hold arcs hold the block's own, so the
# derates go on cell delays alone, as a chip that reads the model applies them. Ports bounded by set_max_delay or
# held by case analysis have no budget and are left out.
if {![item "top $corner" {
  file mkdir $check_dir
  set wrapper_file $check_dir/pct_views_top_$corner.v
  set declarations {}
  set names {}
  foreach line [split [read_file $views_dir/pct_top.v] \n] {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);$} $line -> direction range name]} {
      lappend declarations " $direction $range$name;"
      lappend names $name
    } elseif {[llength $names] && ![regexp {^\s*(input|output|inout)\s} $line]} {
      break
    }
  }
  set wrapper [open $wrapper_file w]
  puts $wrapper "module pct_views_top ([join $names {, }]);"
  puts $wrapper [join $declarations \n]
  puts $wrapper " pct_top u_block ([join [lmap name $names {format .%s(%s) $name $name}] {, }]);"
  puts $wrapper "endmodule"
  close $wrapper

  read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
  read_lef $views_dir/pct_top.lef
  read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib
  read_liberty $model_file
  read_verilog $wrapper_file
  link_design pct_views_top

  set_cmd_units -time ns -capacitance fF
  set excluded [dict create]
  foreach line $constraints {
    if {[regexp {^(create_clock|set_clock_uncertainty|set_propagated_clock|set_driving_cell|set_load) } $line]} {
      eval $line
    } elseif {[regexp {^(set_max_delay|set_case_analysis) } $line]} {
      foreach {- port} [regexp -all -inline {get_ports \{([^\}]+)\}} $line] {
        dict set excluded $port 1
      }
    }
  }
  set_timing_derate -early -cell_delay [dict get $derates early]
  set_timing_derate -late -cell_delay [dict get $derates late]
  set delays 0
  foreach line $constraints {
    if {![regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] (-min |-max )?-add_delay (.*)\[get_ports \{(\S+)\}\]$} \
        $line -> direction value clock side rest port]} {
      continue
    }
    if {[dict exists $excluded $port]} {
      continue
    }
    if {[regexp {\-reference_pin \[get_pins \{(\S+)\}\]} $rest -> pin]} {
      if {![dict exists $reference $clock] || [lindex [dict get $reference $clock] 0] ne $pin} {
        error "sign-off reports no arrival at $pin, the reference of $clock"
      }
      set mean [lindex [dict get $reference $clock] 1]
    } else {
      set mean 0.0
    }
    set side [string trim $side]
    set arrival [expr {$mean * [dict get $derates [expr {$side eq "-max" ? "late" : "early"}]]}]
    set value [expr {$direction eq "input" ? $value + $arrival : $value - $arrival}]
    set_${direction}_delay $value -clock $clock {*}$side -add_delay [get_ports $port]
    incr delays
  }
  if {!$delays} {
    error "no port delays in $timing_dir/effective.sdc"
  }
  format "%s with %d port delays of sign-off's, counted from the reference arrivals %s" $wrapper_file $delays \
    [join [lmap {clock figure} $reference {format "%s %.4f ns" $clock [lindex $figure 1]}] ", "]
}]} {
  finish
}

# slack at each port, from sign-off and with the model
# An output's figure is that of the port itself. Sign-off keeps only the worst path to each endpoint, so an input's
# figure is exact only where the input starts that path at every endpoint of its cone. Otherwise it lies between
# the least slack of all those endpoints and the least of the ones that the input starts.
proc add_slack {figures kind port slack} {
  upvar $figures table
  if {![dict exists $table $kind $port] || $slack < [dict get $table $kind $port]} {
    dict set table $kind $port $slack
  }
}

set unbounded 1e9
set signoff [dict create]
foreach {side input_check output_check} {max setup {output setup} min hold {output hold}} {
  set recorded [dict create]
  foreach row [dict get $slacks $side] {
    lassign $row check at_port slack end start
    if {$at_port && $check eq $output_check} {
      dict set signoff "output $side" $end [list $slack $slack]
    } elseif {!$at_port && $check eq $input_check} {
      dict set recorded $end [list $slack $start]
    }
  }
  dict for {port ends} $cones {
    set low $unbounded
    set high $unbounded
    foreach end $ends {
      if {![dict exists $recorded $end]} {
        continue
      }
      lassign [dict get $recorded $end] slack start
      set low [expr {min($low, $slack)}]
      if {$start eq $port} {
        set high [expr {min($high, $slack)}]
      }
    }
    if {$low < $unbounded} {
      dict set signoff "input $side" $port [list $low $high]
    }
  }
}

set model [dict create]
foreach side {max min} {
  foreach path_end [sta::find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
    set slack [expr {[$path_end slack] * 1e9}]
    set end_pin [$path_end pin]
    if {[$end_pin is_top_level_port]} {
      add_slack model "output $side" [get_full_name $end_pin] $slack
    } else {
      add_slack model "input $side" [get_full_name [get_property $path_end startpoint]] $slack
    }
  }
}

set listing [open $check_dir/ports_$corner.txt w]
puts $listing [format "%-11s %-18s %10s %10s %10s %10s" kind port sign-off "(up to)" model difference]
foreach {kind label} {{input max} {input setup} {input min} {input hold} {output max} {clock to output, max}
    {output min} {clock to output, min}} {
  item "ports $corner $label" {
    set compared 0
    set ranged 0
    set largest {0.0}
    set missing {}
    set unseen {}
    set signoff_ports [expr {[dict exists $signoff $kind] ? [dict get $signoff $kind] : {}}]
    set model_ports [expr {[dict exists $model $kind] ? [dict get $model $kind] : {}}]
    dict for {port range} $signoff_ports {
      lassign $range low high
      if {[dict exists $excluded $port]} {
        continue
      }
      if {![dict exists $model_ports $port]} {
        if {$high < $unbounded} {
          lappend missing $port
        }
        continue
      }
      set slack [dict get $model_ports $port]
      set difference [expr {$slack > $high ? $slack - $high : $slack < $low ? $slack - $low : 0.0}]
      puts $listing [format "%-11s %-18s %10.4f %10s %10.4f %+10.4f" $kind $port $low \
        [expr {$high == $low ? "" : $high == $unbounded ? "open" : [format %.4f $high]}] $slack $difference]
      if {abs($difference) >= abs([lindex $largest 0])} {
        set largest [list $difference $port $low $high $slack]
      }
      incr compared
      incr ranged [expr {$high != $low}]
    }
    dict for {port slack} $model_ports {
      if {![dict exists $signoff_ports $port] && ![dict exists $excluded $port]} {
        lappend unseen $port
      }
    }
    if {[llength $unseen]} {
      puts "note ports $corner $label: sign-off reports no path of [llength $unseen] ports that the model times ([lrange $unseen 0 3])"
    }
    if {!$compared} {
      error "no port to compare"
    }
    lassign $largest difference port low high slack
    set text [format "%d ports (%d with sign-off's figure a range), largest difference %+.1f ps at %s (model %.4f ns, sign-off %.4f%s ns; at most %.0f)" \
      $compared $ranged [expr {$difference * 1000}] $port $slack $low \
      [expr {$high == $low ? "" : $high == $unbounded ? " or more" : [format " to %.4f" $high]}] [expr {$port_bound * 1000}]]
    if {[llength $missing]} {
      error "the model has no arc at [llength $missing] ports that sign-off times ([lrange $missing 0 3]); $text"
    }
    if {abs($difference) > $port_bound} {
      error $text
    }
    set text
  }
}
close $listing

finish
