set settings_file [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/settings.tcl"}]
set floorplan_def [expr {[info exists ::env(FLOORPLAN_DEF)] ? $::env(FLOORPLAN_DEF) : "build/pct/2_floorplan.def"}]
set placed_def [expr {[info exists ::env(PLACED_DEF)] ? $::env(PLACED_DEF) : "build/pct/3_place.def"}]
set passed 0
set failed 0

proc item {name script} {
  if {[catch {uplevel #0 $script} detail]} {
    puts "FAIL $name: $detail"
    incr ::failed
  } else {
    puts "PASS $name: $detail"
    incr ::passed
  }
}

proc finish {} {
  puts "$::passed passed, $::failed failed"
  exit [expr {$::failed > 0}]
}

# inputs
foreach file [list $settings_file $floorplan_def $placed_def] {
  if {![file readable $file]} {
    puts "FAIL read: cannot read $file"
    incr failed
    finish
  }
}
source $settings_file

proc load_def {path} {
  set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
  set db [odb::dbDatabase_create]
  odb::read_lef $db $platform_dir/lef/sg13g2_tech.lef
  odb::read_lef $db $platform_dir/lef/sg13g2_stdcell.lef
  odb::read_lef $db $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$::sram_master.lef
  set chip [odb::read_def [$db getTech] $path]
  if {$chip eq "NULL" || $chip eq ""} {
    error "cannot read $path"
  }
  return [$chip getBlock]
}

if {[catch {
  set floorplan [load_def $floorplan_def]
  set placed [load_def $placed_def]
} message]} {
  puts "FAIL read: $message"
  incr failed
  finish
}
set dbu [$placed getDbUnitsPerMicron]

proc microns {box} {
  set dbu $::dbu
  return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

proc area {block} {
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $size}]
    } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
      set cells [expr {$cells + $size}]
    }
  }
  return [list $cells $macros]
}

lassign [microns [$placed getCoreArea]] core_x0 core_y0 core_x1 core_y1
lassign [microns [$placed getDieArea]] die_x0 die_y0 die_x1 die_y1
set tolerance 0.01

# outline
item outline {
  if {[llength $floorplan_core_size] == 2} {
    lassign $floorplan_core_size width height
  } else {
    set row_height 3.78
    set site_width 0.48
    set target [expr {[tcl::mathop::+ {*}[area $floorplan]] / $floorplan_utilization}]
    set height [expr {round(sqrt($target / $floorplan_aspect_ratio) / $row_height) * $row_height}]
    set width [expr {round($target / $height / $site_width) * $site_width}]
  }
  set margin_x [expr {$core_x0 - $die_x0}]
  set margin_y [expr {$core_y0 - $die_y0}]
  if {abs($core_x1 - $core_x0 - $width) > $tolerance || abs($core_y1 - $core_y0 - $height) > $tolerance} {
    error [format "core %.2f x %.2f um, the outline is %.2f x %.2f um" [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $width $height]
  }
  if {$margin_x < $floorplan_core_margin || $margin_y < $floorplan_core_margin || abs($die_x1 - $core_x1 - $margin_x) > $tolerance || abs($die_y1 - $core_y1 - $margin_y) > $tolerance} {
    error [format "die %.2f x %.2f um does not leave the %.0f um margin evenly around the core" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $floorplan_core_margin]
  }
  set ratio [expr {($core_x1 - $core_x0) / ($core_y1 - $core_y0)}]
  if {abs($ratio - $floorplan_aspect_ratio) > 0.02} {
    error [format "core %.2f x %.2f um is %.3f:1, not %.1f:1 east-west" [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $ratio $floorplan_aspect_ratio]
  }
  format "core %.2f x %.2f um, die %.2f x %.2f um (%.0f um2), %.3f:1 east-west" [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] \
    [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] [expr {($die_x1 - $die_x0) * ($die_y1 - $die_y0)}] $ratio
}

# starting utilization
# The tolerance of half a point lets the netlist's area move by about 1% before a fixed outline must be sized again.
set utilization_tolerance 0.5
item utilization {
  lassign [area $floorplan] cells macros
  lassign [microns [$floorplan getCoreArea]] x0 y0 x1 y1
  set percent [expr {100.0 * ($cells + $macros) / (($x1 - $x0) * ($y1 - $y0))}]
  if {abs($percent - 100.0 * $floorplan_utilization) > $utilization_tolerance} {
    error [format "%.2f%% at the floorplan, target %.0f%% within %.1f points" $percent [expr {100.0 * $floorplan_utilization}] $utilization_tolerance]
  }
  format "%.2f%% at the floorplan, target %.0f%% within %.1f points (cells %.0f um2, macros %.0f um2)" $percent \
    [expr {100.0 * $floorplan_utilization}] $utilization_tolerance $cells $macros
}

# SRAMs by master and instance path
set sram [dict create]
item sram_instances {
  foreach inst [$placed getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
      continue
    }
    set name [$inst getName]
    if {[string match *u_log* $name]} {
      dict lappend sram log $inst
    } elseif {[regexp {u_trigger\W*(\d+)} $name -> channel]} {
      dict lappend sram $channel $inst
    } else {
      error "$name is neither in u_log nor in a u_trigger channel"
    }
  }
  foreach role {log 0 1 2 3} {
    if {![dict exists $sram $role] || [llength [dict get $sram $role]] != 1} {
      error "expected one SRAM for $role"
    }
    set box($role) [microns [[dict get $sram $role] getBBox]]
  }
  format "log and tables 0 to 3 found"
}

item macros_inside_core {
  foreach role [dict keys $sram] {
    lassign $box($role) x0 y0 x1 y1
    if {$x0 < $core_x0 - $tolerance || $y0 < $core_y0 - $tolerance || $x1 > $core_x1 + $tolerance || $y1 > $core_y1 + $tolerance} {
      error "SRAM $role at {$box($role)} leaves the core"
    }
  }
  format "all five inside the core"
}

item macros_overlap {
  set roles [dict keys $sram]
  foreach first $roles {
    foreach second $roles {
      if {$first >= $second} {
        continue
      }
      lassign $box($first) ax0 ay0 ax1 ay1
      lassign $box($second) bx0 by0 bx1 by1
      if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
        error "SRAMs $first and $second overlap"
      }
    }
  }
  format "no two SRAMs overlap"
}

# orientation, place and the side that the signal pins face
item macro_orientation {
  set expected {log R0 0 R0 1 R0 2 MX 3 MX}
  foreach {role orientation} $expected {
    set actual [[dict get $sram $role] getOrient]
    if {$actual ne $orientation} {
      error "SRAM $role is $actual, expected $orientation"
    }
  }
  format "log R0, table 0 R0, table 1 R0, table 2 MX, table 3 MX"
}

item macro_pins_facing {
  set facing {log south 0 south 1 south 2 north 3 north}
  foreach {role side} $facing {
    lassign $box($role) x0 y0 x1 y1
    set edge [expr {$side eq "south" ? $y0 : $y1}]
    foreach iterm [[dict get $sram $role] getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      lassign [microns [$iterm getBBox]] px0 py0 px1 py1
      if {abs(($py0 + $py1) / 2.0 - $edge) > 1.0} {
        error "pin [[$iterm getMTerm] getName] of SRAM $role is not on its $side edge"
      }
    }
  }
  format "log and tables 0 and 1 face south, tables 2 and 3 face north"
}

item macro_places {
  set site 0.48
  foreach role {0 1 2 3} {
    lassign $box($role) x0 y0 x1 y1
    set gap [expr {$core_x1 - $x1}]
    if {$gap < $sram_east_corridor - $tolerance || $gap > $sram_east_corridor + $site + $tolerance} {
      error [format "table %s is %.2f um from the east edge, the corridor is %.0f um" $role $gap $sram_east_corridor]
    }
  }
  if {abs([lindex $box(0) 3] - $core_y1) > $tolerance} {
    error "table 0 is not at the north edge"
  }
  if {abs([lindex $box(3) 1] - $core_y0) > $tolerance} {
    error "table 3 is not at the south edge"
  }
  if {abs([lindex $box(log) 0] - $core_x0) > $tolerance || abs([lindex $box(log) 3] - $core_y1) > $tolerance} {
    error "the log SRAM is not in the north-west corner"
  }
  if {!([lindex $box(0) 1] > [lindex $box(1) 3] && [lindex $box(1) 1] > [lindex $box(2) 3] && [lindex $box(2) 1] > [lindex $box(3) 3])} {
    error "tables are not stacked 0, 1, 2, 3 from north to south"
  }
  format "tables at the east corridor, 0 to 3 from north to south, log in the north-west corner"
}

item channels_and_band {
  set upper [expr {[lindex $box(0) 1] - [lindex $box(1) 3] - $sram_back_halo}]
  set lower [expr {[lindex $box(2) 1] - [lindex $box(3) 3] - $sram_back_halo}]
  set band [expr {[lindex $box(1) 1] - [lindex $box(2) 3] - 2 * ($sram_pin_halo + $sram_register_strip)}]
  if {$upper < $sram_channel_min - $tolerance || $lower < $sram_channel_min - $tolerance} {
    error [format "channels %.2f and %.2f um, at least %.0f needed" $upper $lower $sram_channel_min]
  }
  if {$band < $sram_band_min - $tolerance} {
    error [format "band %.2f um between its register strips, at least %.0f needed" $band $sram_band_min]
  }
  format "channels %.2f and %.2f um, band %.2f um between its register strips" $upper $lower $band
}

# keep-outs around the SRAMs
# Pin edges keep the pin halo, the backs of tables 1 and 2 keep the back halo, and ends inside the core keep the end halo.
item keep_outs {
  set halo(log) [list $sram_end_halo $sram_pin_halo $sram_end_halo 0]
  set halo(0) [list $sram_end_halo $sram_pin_halo $sram_end_halo 0]
  set halo(1) [list $sram_end_halo $sram_pin_halo $sram_end_halo $sram_back_halo]
  set halo(2) [list $sram_end_halo $sram_back_halo $sram_end_halo $sram_pin_halo]
  set halo(3) [list $sram_end_halo 0 $sram_end_halo $sram_pin_halo]
  set intruders {}
  foreach role {log 0 1 2 3} {
    lassign $box($role) x0 y0 x1 y1
    lassign $halo($role) west south east north
    set keep_x0 [expr {$x0 - $west + $tolerance}]
    set keep_y0 [expr {$y0 - $south + $tolerance}]
    set keep_x1 [expr {$x1 + $east - $tolerance}]
    set keep_y1 [expr {$y1 + $north - $tolerance}]
    foreach inst [$placed getInsts] {
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      lassign [microns [$inst getBBox]] cx0 cy0 cx1 cy1
      if {$cx0 < $keep_x1 && $keep_x0 < $cx1 && $cy0 < $keep_y1 && $keep_y0 < $cy1} {
        lappend intruders "[$inst getName] near SRAM $role"
      }
    }
  }
  if {[llength $intruders]} {
    error "[llength $intruders] cells inside SRAM keep-outs, such as [lindex $intruders 0]"
  }
  format "no cell within the halos (ends %.0f, backs %.0f, pins %.0f um)" $sram_end_halo $sram_back_halo $sram_pin_halo
}

item sram_capture {
  set farthest 0.0
  foreach role {log 0 1 2 3} {
    foreach iterm [[dict get $sram $role] getITerms] {
      if {![string match A_DOUT* [[$iterm getMTerm] getName]]} {
        continue
      }
      if {[$iterm getNet] eq "NULL"} {
        error "A_DOUT pin [[$iterm getMTerm] getName] of SRAM $role is open"
      }
      lassign [microns [$iterm getBBox]] px0 py0 px1 py1
      set loads 0
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        incr loads
        lassign [microns [[$load getInst] getBBox]] cx0 cy0 cx1 cy1
        set distance [expr {abs(($cx0 + $cx1 - $px0 - $px1) / 2.0) + abs(($cy0 + $cy1 - $py0 - $py1) / 2.0)}]
        if {$distance > 30.0} {
          error [format "%s of SRAM %s reaches %s %.1f um away" [[$iterm getMTerm] getName] $role [[$load getInst] getName] $distance]
        }
        set farthest [expr {max($farthest, $distance)}]
      }
    }
  }
  format "every A_DOUT load within %.1f um of its pin" $farthest
}

# pins by interface
proc pin_side {bterm} {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      lappend boxes [concat [microns $pin_box] [[$pin_box getTechLayer] getName]]
    }
  }
  if {[llength $boxes] == 0} {
    error "[$bterm getName] has no pin"
  }
  lassign [lindex $boxes 0] x0 y0 x1 y1 layer
  set tolerance $::tolerance
  if {abs($x0 - $::die_x0) < $tolerance} {
    set side west
  } elseif {abs($x1 - $::die_x1) < $tolerance} {
    set side east
  } elseif {abs($y1 - $::die_y1) < $tolerance} {
    set side north
  } elseif {abs($y0 - $::die_y0) < $tolerance} {
    set side south
  } else {
    set side inside
  }
  return [list $side [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}] $layer]
}

set pin_rules [list \
  {s_axis_*} west [expr {$core_y0 + ($core_y1 - $core_y0) / 3.0}] [expr {$core_y1 - ($core_y1 - $core_y0) / 3.0}] \
  {trig_* m_axis_*} east [expr {[lindex $box(2) 3] + $sram_pin_halo + $sram_register_strip}] [expr {[lindex $box(1) 1] - $sram_pin_halo - $sram_register_strip}] \
  {reg_* clk_* rst_*} north [lindex $box(log) 2] [lindex $box(0) 0] \
  {scan_*} south $core_x0 [lindex $box(3) 0]]
foreach {patterns side low high} $pin_rules {
  item "pins $patterns" {
    set count 0
    set along_sum 0.0
    foreach bterm [$placed getBTerms] {
      set name [$bterm getName]
      set matched 0
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set matched 1
        }
      }
      if {!$matched} {
        continue
      }
      lassign [pin_side $bterm] actual x y layer
      set along [expr {$side eq "west" || $side eq "east" ? $y : $x}]
      if {$actual ne $side || $along < $low - $tolerance || $along > $high + $tolerance} {
        error [format "%s is on the %s edge at %.2f, expected the %s edge within %.2f to %.2f" $name $actual $along $side $low $high]
      }
      if {$layer ni [concat $pin_layer_vertical $pin_layer_horizontal]} {
        error "$name is on $layer"
      }
      incr count
      set along_sum [expr {$along_sum + $along}]
    }
    if {$count == 0} {
      error "no port matches $patterns"
    }
    format "%d pins on the %s edge within %.2f to %.2f um, centred at %.2f" $count $side $low $high [expr {$along_sum / $count}]
  }
}

# layers
item routing_layers {
  set order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
  set bottom [lsearch $order $signal_layer_bottom]
  set top [lsearch $order $signal_layer_top]
  if {$bottom < 0 || $top != 4 || $bottom > $top} {
    error "signals on $signal_layer_bottom to $signal_layer_top, allowed Metal1 to Metal5"
  }
  if {$supply_layer_top ne "TopMetal1"} {
    error "supply top layer is $supply_layer_top"
  }
  format "signals on %s to %s, supply up to %s" $signal_layer_bottom $signal_layer_top $supply_layer_top
}

item grid_layers {
  set used [dict create]
  foreach net_name {VDD VSS} {
    set net [$placed findNet $net_name]
    if {$net eq "NULL"} {
      error "no supply net $net_name"
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} {
          dict incr used [[$wire getTechLayer] getName]
        }
      }
    }
    foreach bpin [[$placed findBTerm $net_name] getBPins] {
      foreach pin_box [$bpin getBoxes] {
        if {[[$pin_box getTechLayer] getName] ne "TopMetal1"} {
          error "$net_name has a block pin on [[$pin_box getTechLayer] getName]"
        }
      }
    }
  }
  set layers [lsort [dict keys $used]]
  if {$layers ne [lsort {Metal1 Metal5 TopMetal1}]} {
    error "grid on $layers, expected Metal1, Metal5 and TopMetal1"
  }
  format "grid on %s, block pins on TopMetal1" [join $layers ", "]
}

# scan
proc is_scan_flop {inst} {
  return [expr {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"}]
}

proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list cell $iterm]
    }
  }
  return [list none {}]
}

proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    lassign [net_driver $net] kind driver
    if {$kind eq "port"} {
      return $driver
    }
    if {$kind eq "none"} {
      break
    }
    set through [$driver getInst]
    set input [$through findITerm CLK]
    if {$input eq "NULL"} {
      set input [$through findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  error "no clock port behind [$inst getName]"
}

proc buffer_outputs {net} {
  set nets [list $net]
  set reached {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend reached $net
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $reached
}

item scan_flops {
  set plain {}
  set count 0
  foreach inst [$placed getInsts] {
    if {[is_scan_flop $inst]} {
      incr count
    } elseif {[regexp {^sg13g2_df} [[$inst getMaster] getName]]} {
      lappend plain [$inst getName]
    }
  }
  if {[llength $plain]} {
    error "[llength $plain] flops have no scan mux, such as [lindex $plain 0]"
  }
  format "%d mux-D scan flops, no plain flop" $count
}

item scan_chains {
  set on_chain [dict create]
  set domains {}
  for {set index 0} {$index < 8} {incr index} {
    set scan_in [$placed findBTerm "scan_in\[$index\]"]
    set scan_out [$placed findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL"} {
      error "chain $index has no scan_in or scan_out port"
    }
    set net [$scan_in getNet]
    set flops {}
    while {1} {
      set next {}
      set ends 0
      foreach reached [buffer_outputs $net] {
        foreach iterm [$reached getITerms] {
          if {[[$iterm getMTerm] getName] eq "SCD" && [is_scan_flop [$iterm getInst]]} {
            lappend next [$iterm getInst]
          }
        }
        if {[lsearch -exact [$reached getBTerms] $scan_out] >= 0} {
          set ends 1
        }
      }
      if {[llength $next] > 1} {
        error "chain $index forks after [llength $flops] flops"
      }
      if {[llength $next] == 0} {
        break
      }
      set inst [lindex $next 0]
      if {[dict exists $on_chain [$inst getName]]} {
        error "[$inst getName] is on two chains or twice on chain $index"
      }
      dict set on_chain [$inst getName] $index
      lappend flops $inst
      set net [[$inst findITerm Q] getNet]
      if {$net eq "NULL"} {
        error "chain $index stops at [$inst getName], whose Q is open"
      }
    }
    if {!$ends || [llength $flops] == 0} {
      error "chain $index does not reach scan_out\[$index\] ([llength $flops] flops traced)"
    }
    set clocks [lsort -unique [lmap inst $flops {clock_of $inst}]]
    if {[llength $clocks] != 1} {
      error "chain $index crosses from [lindex $clocks 0] to [lindex $clocks 1]"
    }
    set last [lindex $flops end]
    lassign [net_driver [[$last findITerm D] getNet]] kind driver
    if {$kind ne "cell"} {
      error "chain $index ends on [$last getName], which is loaded from a port"
    }
    set source [$driver getInst]
    if {[string match sg13g2_tie* [[$source getMaster] getName]] || ([is_scan_flop $source] && [clock_of $source] ne $clocks)} {
      error "chain $index ends on [$last getName], a synchronizer's first stage"
    }
    lappend domains $clocks
  }
  set total 0
  foreach inst [$placed getInsts] {
    if {[is_scan_flop $inst]} {
      incr total
      if {![dict exists $on_chain [$inst getName]]} {
        error "[$inst getName] is on no chain"
      }
    }
  }
  set core_chains [llength [lsearch -all $domains clk_core]]
  set reg_chains [llength [lsearch -all $domains clk_reg]]
  if {$core_chains != 7 || $reg_chains != 1} {
    error "$core_chains chains on clk_core and $reg_chains on clk_reg, expected 7 and 1"
  }
  format "8 chains hold all %d scan flops, 7 on clk_core and 1 on clk_reg, none crossing a domain" $total
}

finish
