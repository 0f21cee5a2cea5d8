set layout_def [expr {[info exists ::env(LAYOUT_DEF)] ? $::env(LAYOUT_DEF) : "build/pct/6_final.def"}]
set passed 0
set failed 0

proc result {name ok detail} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
  incr ::[expr {$ok ? "passed" : "failed"}]
}

proc finish {} {
  puts "$::passed passed, $::failed failed"
  exit [expr {$::failed > 0 || $::passed == 0}]
}

source flow/settings.tcl
if {[catch {
  set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$sram_master.lef
  read_def $layout_def
} message]} {
  result read 0 "cannot read $layout_def: $message"
  finish
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# landings
# A landing is one of the landing vias with its Metal1 inside the pin. Its Metal2 may slide along its length as far
# as the cut keeps the layer's enclosure at the ends, and is tried at both ends, the middle and the quarters.
set enclosure {}
foreach rule [[$tech findLayer Via1] getTechLayerCutEnclosureRules] {
  if {[$rule isAbove]} {
    lappend enclosure [$rule getFirstOverhang] [$rule getSecondOverhang]
  }
}
if {[llength $enclosure] == 0} {
  result read 0 "no enclosure of Via1 by Metal2 in the technology"
  finish
}
set enclosure [tcl::mathfunc::max {*}$enclosure]
set landings {}
foreach name $spare_landing_vias {
  set via [$tech findVia $name]
  if {$via eq "NULL"} {
    result read 0 "no via $name in the technology"
    finish
  }
  set shapes [dict create]
  foreach box [$via getBoxes] {
    dict set shapes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lassign [dict get $shapes Via1] c0 d0 c1 d1
  lassign [dict get $shapes Metal2] t0 u0 t1 u1
  set vertical [expr {$u1 - $u0 > $t1 - $t0}]
  set slide [expr {$vertical ? min($u1 - $d1, $d0 - $u0) : min($t1 - $c1, $c0 - $t0)}]
  set slide [expr {max(0, $slide - $enclosure)}]
  foreach step {-2 -1 0 1 2} {
    set shift [expr {$step * $slide / 10 * 5}]
    set top [expr {$vertical ? [list $t0 [expr {$u0 + $shift}] $t1 [expr {$u1 + $shift}]] : \
      [list [expr {$t0 + $shift}] $u0 [expr {$t1 + $shift}] $u1]}]
    lappend landings [list $name [dict get $shapes Metal1] [dict get $shapes Via1] $top]
  }
}
set dbu [$block getDbUnitsPerMicron]

# spare pins
set pins {}
set cells 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  incr cells
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set rects {}
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {[$layer getName] eq "Metal1"} {
        lappend rects [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
    set net [$iterm getNet]
    lappend pins [list [$inst getName]/[[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}] $rects]
  }
}
if {$cells == 0} {
  result read 0 "no cell named spare_* in $layout_def"
  finish
}
result read 1 "$cells spare cells with [llength $pins] signal pins in $layout_def"

# bins of 20 um columns round the spare pins
# Each pin keeps only the shapes within 1 um of it, which reaches past the longest landing and its spacing, since
# the block holds some millions of wire shapes.
set margin [expr {1 * $dbu}]
set bin [expr {20 * $dbu}]
set index 0
foreach pin $pins {
  foreach rect [lindex $pin 2] {
    lassign $rect x0 y0 x1 y1
    set box [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
    for {set column [expr {[lindex $box 0] / $bin}]} {$column <= [lindex $box 2] / $bin} {incr column} {
      lappend near($column) [list $index {*}$box]
    }
  }
  foreach layer {Metal1 Via1 Metal2} {
    set pin_shapes($index,$layer) {}
  }
  incr index
}

proc keep_shape {net layer x0 y0 x1 y1} {
  if {$layer ni {Metal1 Via1 Metal2}} {
    return
  }
  set kept {}
  for {set column [expr {$x0 / $::bin}]} {$column <= $x1 / $::bin} {incr column} {
    if {![info exists ::near($column)]} {
      continue
    }
    foreach item $::near($column) {
      lassign $item index a0 b0 a1 b1
      if {$x0 < $a1 && $x1 > $a0 && $y0 < $b1 && $y1 > $b0 && $index ni $kept} {
        lappend ::pin_shapes($index,$layer) [list $net $x0 $y0 $x1 $y1]
        lappend kept $index
      }
    }
  }
}

# boxes of a via on the three layers, by via
proc via_boxes {via} {
  if {![info exists ::via_boxes($via)]} {
    set ::via_boxes($via) {}
    foreach box [$via getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer in {Metal1 Via1 Metal2}} {
        lappend ::via_boxes($via) [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $::via_boxes($via)
}

proc keep_via {net via x y} {
  foreach box [via_boxes $via] {
    lassign $box layer x0 y0 x1 y1
    keep_shape $net $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
  }
}

# shapes of every net on Metal1, Via1 and Metal2, supplies included
set layer_names [dict create]
foreach layer [$tech getLayers] {
  dict set layer_names $layer [$layer getName]
}
set paths [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
foreach net [$block getNets] {
  set name [$net getName]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
        lassign [$sbox getViaXY] x y
        keep_via $name $via $x $y
      } else {
        keep_shape $name [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  odb::dbWirePathItr_begin $paths $wire
  while {[odb::dbWirePathItr_getNextPath $paths $path]} {
    while {[odb::dbWirePathItr_getNextShape $paths $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        keep_via $name $via $x $y
      } else {
        set layer [dict get $layer_names [odb::dbWirePathShape_layer_get $path_shape]]
        if {$layer in {Metal1 Metal2}} {
          keep_shape $name $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        }
      }
    }
  }
}

# patches
# The wire path iterator leaves out the router's patches (RECT in the DEF), so they are read from the text.
set handle [open $layout_def]
set in_nets 0
set name ""
while {[gets $handle line] >= 0} {
  if {!$in_nets} {
    set in_nets [string match "NETS *" $line]
    continue
  }
  if {[string match "END NETS*" $line]} {
    break
  }
  regexp {^\s*-\s+(\S+)} $line -> name
  if {[string first RECT $line] < 0} {
    continue
  }
  foreach {- layer x y x0 y0 x1 y1} [regexp -all -inline \
      {(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)} $line] {
    keep_shape $name $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
  }
}
close $handle

# closed rectangles less an open one
proc subtract {rects x0 y0 x1 y1} {
  set left {}
  foreach rect $rects {
    lassign $rect a0 b0 a1 b1
    if {!($x0 < $a1 && $x1 > $a0 && $y0 < $b1 && $y1 > $b0)} {
      lappend left $rect
      continue
    }
    if {$x0 >= $a0} {
      lappend left [list $a0 $b0 $x0 $b1]
    }
    if {$x1 <= $a1} {
      lappend left [list $x1 $b0 $a1 $b1]
    }
    set c0 [expr {max($a0, $x0)}]
    set c1 [expr {min($a1, $x1)}]
    if {$y0 >= $b0} {
      lappend left [list $c0 $b0 $c1 $y0]
    }
    if {$y1 <= $b1} {
      lappend left [list $c0 $y1 $c1 $b1]
    }
  }
  return $left
}

proc overlaps {rect x0 y0 x1 y1} {
  lassign $rect a0 b0 a1 b1
  return [expr {$x0 < $a1 && $x1 > $a0 && $y0 < $b1 && $y1 > $b0}]
}

# Centres of the via that keep its Metal1 inside one rectangle of the pin and its cut and Metal2 clear of every
# other net by the layer's spacing. All edges lie on the manufacturing grid, so a region left is a place.
proc landing_places {index own rects landing} {
  lassign $landing - bottom cut top
  lassign $bottom m0 n0 m1 n1
  set places {}
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    if {$x1 - $x0 >= $m1 - $m0 && $y1 - $y0 >= $n1 - $n0} {
      lappend places [list [expr {$x0 - $m0}] [expr {$y0 - $n0}] [expr {$x1 - $m1}] [expr {$y1 - $n1}]]
    }
  }
  lassign $top t0 u0 t1 u1
  set run [expr {max($t1 - $t0, $u1 - $u0)}]
  foreach {layer box} [list Metal1 $bottom Via1 $cut Metal2 $top] {
    lassign $box b0 c0 b1 c1
    set layer_object [$::tech findLayer $layer]
    foreach shape $::pin_shapes($index,$layer) {
      lassign $shape net x0 y0 x1 y1
      if {$net eq $own || [llength $places] == 0} {
        continue
      }
      set spacing [expr {$layer eq "Via1" ? [$layer_object getSpacing] : [$layer_object getSpacing [expr {min($x1 - $x0, $y1 - $y0)}] $run]}]
      set places [subtract $places [expr {$x0 - $spacing - $b1}] [expr {$y0 - $spacing - $c1}] \
        [expr {$x1 + $spacing - $b0}] [expr {$y1 + $spacing - $c0}]]
    }
  }
  return $places
}

# each pin
set unreachable {}
set shorted {}
set index -1
foreach pin $pins {
  incr index
  lassign $pin name own rects
  set covering {}
  set touching {}
  foreach layer {Metal1 Via1 Metal2} {
    foreach shape $pin_shapes($index,$layer) {
      lassign $shape net x0 y0 x1 y1
      if {$net eq $own} {
        continue
      }
      foreach rect $rects {
        if {[overlaps $rect $x0 $y0 $x1 $y1]} {
          if {$layer eq "Metal2"} {
            lappend covering $net
          } else {
            lappend touching $net
          }
          break
        }
      }
    }
  }
  if {[llength $touching]} {
    lappend shorted [list $name [lsort -unique $touching]]
  }
  set reached 0
  foreach landing $landings {
    if {[llength [landing_places $index $own $rects $landing]]} {
      set reached 1
      break
    }
  }
  if {!$reached} {
    lappend unreachable [list $name [expr {$own eq "" ? "open" : $own}] [lsort -unique $covering]]
  }
}

result landing [expr {[llength $unreachable] == 0}] \
  "[llength $unreachable] of [llength $pins] spare pins have no free landing for [join $spare_landing_vias {, }]"
foreach item $unreachable {
  lassign $item name own covering
  puts [format "  %-24s %-24s under %s" $name $own [expr {[llength $covering] ? [join $covering {, }] : "no wire"}]]
}
result shorts [expr {[llength $shorted] == 0}] \
  "[llength $shorted] spare pins touched by another net's Metal1 or Via1"
foreach item $shorted {
  lassign $item name nets
  puts [format "  %-24s %s" $name [join $nets {, }]]
}
finish
