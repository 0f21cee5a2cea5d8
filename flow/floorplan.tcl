source [file join [file dirname [info script]] setup.tcl]
read_views
read_verilog [env_or NETLIST $build_dir/1_synth.v]
link_design pct_top

# scan flops first
# The swap is an odb edit that needs no rows, and the outline below must be sized from the scan cells.
# The constraints are read after it, because the swap replaces the register instances that they name.
source $flow_dir/scan_swap.tcl
read_constraints

# area of the netlist
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# outline in whole rows and sites
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite CoreSite]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
if {[llength $floorplan_core_size] == 0} {
  # Rows come from the height at the aspect ratio, and the width takes the rest of the area in whole sites, so the
  # utilization stays nearest its target.
  set core_target [expr {($cell_area + $macro_area) / $floorplan_utilization}]
  set rows [expr {round(sqrt($core_target / $floorplan_aspect_ratio) / $row_height)}]
  set sites [expr {round($core_target / ($rows * $row_height) / $site_width)}]
  set core_width [expr {$sites * $site_width}]
  set core_height [expr {$rows * $row_height}]
  puts [format "floorplan: core derived from the area, %d sites by %d rows, %.2f x %.2f um" $sites $rows $core_width $core_height]
} elseif {[llength $floorplan_core_size] == 2} {
  lassign $floorplan_core_size core_width core_height
  set rows [expr {round($core_height / $row_height)}]
  set sites [expr {round($core_width / $site_width)}]
  if {abs($rows * $row_height - $core_height) > 1e-6 || abs($sites * $site_width - $core_width) > 1e-6} {
    error "floorplan: the core size $core_width x $core_height um is not a whole number of sites ($site_width um) and rows ($row_height um)"
  }
  set core_width [expr {$sites * $site_width}]
  set core_height [expr {$rows * $row_height}]
} else {
  error "floorplan: the core size must be empty or a width and a height in microns, not \"$floorplan_core_size\""
}
set margin_x [expr {ceil($floorplan_core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($floorplan_core_margin / $row_height) * $row_height}]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$margin_x + $core_width}]
set core_y1 [expr {$margin_y + $core_height}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$core_x1 + $margin_x}] [expr {$core_y1 + $margin_y}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um (%d rows), utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $rows \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# tracks on the cell grid
# The platform's Metal1 to Metal5 pitches miss the 0.48 um site and the 3.78 um row, so every routing layer gets both.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_signal_layers

set srams [sram_instances]

# east stack heights
# Tables 1 and 2 face the band, so their registers share it with the east pins. Tables 0 and 3 face a channel of
# their own against the back of the next SRAM.
set sram_master_db [[ord::get_db] findMaster $sram_master]
set sram_width [expr {double([$sram_master_db getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master_db getHeight]) / $dbu}]
set east_pins [llength [port_names trig_* m_axis_*]]
set east_pin_span [expr {ceil(double($east_pins) / [llength $pin_layer_horizontal]) * $pin_distance}]
set band_strips [expr {2 * ($sram_pin_halo + $sram_register_strip)}]
set band_need [expr {max($sram_band_min, $east_pin_span) + $band_strips}]
set stack_min [expr {4 * $sram_height + 2 * $sram_channel_min + 2 * $sram_back_halo + $band_need}]
if {$core_height < $stack_min} {
  error [format "floorplan: the core is %.2f um high, and the east stack needs at least %.2f um (four SRAMs, two channels of %.0f um, two halos of %.0f um and a band of %.2f um)" \
    $core_height $stack_min $sram_channel_min $sram_back_halo $band_need]
}

# The channels take their set height, or what the band leaves them in a short core, and the band takes the rest.
set channel_target [expr {min($sram_channel_height, ($core_height - 4 * $sram_height - 2 * $sram_back_halo - $band_need) / 2.0)}]
set east_x [expr {$core_x0 + floor(($core_width - $sram_width - $sram_east_corridor) / $site_width) * $site_width}]
set table_y(0) [expr {$core_y1 - $sram_height}]
set table_y(1) [expr {$core_y0 + ceil(($table_y(0) - $channel_target - $sram_back_halo - $sram_height - $core_y0) / $row_height - 1e-6) * $row_height}]
set table_y(3) $core_y0
set table_y(2) [expr {$core_y0 + $core_y1 - $table_y(1) - $sram_height}]
set band_bottom [expr {$table_y(2) + $sram_height}]
set band_top $table_y(1)
set channel_height [expr {$table_y(0) - $table_y(1) - $sram_height - $sram_back_halo}]
if {$channel_height < $sram_channel_min} {
  error [format "floorplan: the SRAM channels are %.2f um high once the SRAMs sit on rows, under their minimum of %.0f um" $channel_height $sram_channel_min]
}
if {$band_top - $band_bottom < $band_need} {
  error [format "floorplan: the band is %.2f um high with channels of %.2f um, and it needs %.2f um" \
    [expr {$band_top - $band_bottom}] $channel_height $band_need]
}
puts [format "east stack: channels %.2f um, band %.2f um with %.2f um between its register strips, %d east pins over %.2f um" \
  $channel_height [expr {$band_top - $band_bottom}] [expr {$band_top - $band_bottom - $band_strips}] $east_pins $east_pin_span]

# place the SRAMs
# Their signal pins lie along the LEF's bottom edge, so R0 faces them south and MX faces them north.
foreach {channel orientation} {0 R0 1 R0 2 MX 3 MX} {
  place_macro -macro_name [[dict get $srams $channel] getName] \
    -location [list $east_x $table_y($channel)] -orientation $orientation -exact
}
place_macro -macro_name [[dict get $srams log] getName] -location [list $core_x0 [expr {$core_y1 - $sram_height}]] -orientation R0 -exact

# halos
cut_rows -halo_width_x $sram_end_halo -halo_width_y $sram_pin_halo
set back_north [expr {$table_y(1) + $sram_height}]
set back_south $table_y(2)
foreach {y0 y1} [list $back_north [expr {$back_north + $sram_back_halo}] [expr {$back_south - $sram_back_halo}] $back_south] {
  odb::dbBlockage_create $block [expr {round(($east_x - $sram_end_halo) * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($core_x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}

# east routing corridor
foreach {y0 y1} [list $core_y0 $band_bottom $band_top $core_y1] {
  odb::dbBlockage_create $block [expr {round(($east_x + $sram_width) * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($core_x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}

# channel logic west of the tables
# A channel is narrowest at its SRAM registers and its trigger pins. Between them the queue, head, comparators and
# divider pass 49 to 135 bits and share the look-ahead bus, so any of that logic placed east of the tables' west ends
# crossed the band's mouth a second time. The east stack therefore takes no cells beyond the strips and a margin
# beside each for its ties, hold buffers and repeaters.
set strip_keep [expr {$sram_pin_halo + $sram_register_strip + $sram_strip_margin}]
set south_table_top [expr {$table_y(3) + $sram_height}]
foreach {y0 y1} [list [expr {$band_bottom + $strip_keep}] [expr {$band_top - $strip_keep}] \
    [expr {$back_north + $sram_back_halo}] [expr {$table_y(0) - $strip_keep}] \
    [expr {$south_table_top + $strip_keep}] [expr {$back_south - $sram_back_halo}]] {
  odb::dbBlockage_create $block [expr {round($east_x * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($core_x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}

# SRAM register strips
# A_DOUT has under 1 ns of slack at the slow corner, so the flops that capture it, and those that drive the SRAM's inputs, are fenced into a strip along its pin edge.
# The fence is exclusive, and ties and hold buffers are left to the margin beside it.
dict for {role inst} $srams {
  lassign [box_microns $inst] x0 y0 x1 y1
  if {[$inst getOrient] eq "R0"} {
    set strip [list $x0 [expr {$y0 - $sram_pin_halo - $sram_register_strip}] $x1 [expr {$y0 - $sram_pin_halo}]]
  } else {
    set strip [list $x0 [expr {$y1 + $sram_pin_halo}] $x1 [expr {$y1 + $sram_pin_halo + $sram_register_strip}]]
  }
  set region [odb::dbRegion_create $block sram_${role}_registers]
  odb::dbBox_create $region {*}[lmap value $strip {expr {round($value * $dbu)}}]
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region sram_${role}_registers]

  set members 0
  set member_area 0.0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set flop [$other getInst]
      set master [$flop getMaster]
      if {![regexp {^sg13g2_s?df} [$master getName]] || [$flop getGroup] ne "NULL"} {
        continue
      }
      set captures [expr {[$iterm isOutputSignal] && [[$other getMTerm] getName] eq "D"}]
      set drives [expr {[$iterm isInputSignal] && [$other isOutputSignal]}]
      if {$captures || $drives} {
        $group addInst $flop
        incr members
        set member_area [expr {$member_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      }
    }
  }
  puts [format "SRAM %s: %d registers in a %.0f um strip, %.0f%% full" $role $members $sram_register_strip \
    [expr {100.0 * $member_area / (($x1 - $x0) * $sram_register_strip)}]]
}

# capture flops at their pins
# Each A_DOUT flop is fixed on the first free site under its pin, so that neither placement nor repair stretches the read path.
set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
dict for {role inst} $srams {
  lassign [box_microns $inst] x0 y0 x1 y1
  set facing_south [expr {[$inst getOrient] eq "R0"}]
  if {$facing_south} {
    set first_row [expr {$core_y0 + (floor(($y0 - $sram_pin_halo - $core_y0) / $row_height) - 1) * $row_height}]
  } else {
    set first_row [expr {$core_y0 + ceil(($y1 + $sram_pin_halo - $core_y0) / $row_height) * $row_height}]
  }
  set captures {}
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "D" && [[$load getInst] getGroup] ne "NULL"} {
        lappend captures [list [expr {[lindex [$iterm getAvgXY] 1] / double($dbu)}] [$load getInst]]
      }
    }
  }
  set row_end [dict create]
  foreach capture [lsort -real -index 0 $captures] {
    lassign $capture pin_x flop
    set width [expr {double([[$flop getMaster] getWidth]) / $dbu}]
    set x [expr {$core_x0 + round(($pin_x - $width / 2 - $core_x0) / $site_width) * $site_width}]
    set step 0
    while {[dict exists $row_end $step] && $x < [dict get $row_end $step]} {
      incr step
    }
    if {($step + 1) * $row_height > $sram_register_strip} {
      error "the A_DOUT flops of SRAM $role need more than [expr {$step + 1}] rows of their strip"
    }
    dict set row_end $step [expr {$x + $width}]
    set y [expr {$facing_south ? $first_row - $step * $row_height : $first_row + $step * $row_height}]
    set y_dbu [expr {round($y * $dbu)}]
    $flop setOrient [dict get $row_orient $y_dbu]
    $flop setLocation [expr {round($x * $dbu)}] $y_dbu
    $flop setPlacementStatus FIRM
  }
  puts "SRAM $role: [llength $captures] A_DOUT flops fixed in [dict size $row_end] rows under their pins"
}

source $flow_dir/grid.tcl
source $flow_dir/pins.tcl

write_db $build_dir/2_floorplan.odb
write_def $build_dir/2_floorplan.def
