# rectangles of a list less one rectangle, in database units
proc subtract_rect {rects cut} {
  lassign $cut cx0 cy0 cx1 cy1
  set pieces {}
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    if {$cx0 >= $x1 || $cx1 <= $x0 || $cy0 >= $y1 || $cy1 <= $y0} {
      lappend pieces $rect
      continue
    }
    if {$cx0 > $x0} { lappend pieces [list $x0 $y0 $cx0 $y1] }
    if {$cx1 < $x1} { lappend pieces [list $cx1 $y0 $x1 $y1] }
    set mx0 [expr {max($x0, $cx0)}]
    set mx1 [expr {min($x1, $cx1)}]
    if {$cy0 > $y0} { lappend pieces [list $mx0 $y0 $mx1 $cy0] }
    if {$cy1 < $y1} { lappend pieces [list $mx0 $cy1 $mx1 $y1] }
  }
  return $pieces
}

proc lef_rect {rect} {
  global lef_dbu die_x die_y
  lassign $rect x0 y0 x1 y1
  format "        RECT %.3f %.3f %.3f %.3f ;" [expr {($x0 - $die_x) / $lef_dbu}] \
    [expr {($y0 - $die_y) / $lef_dbu}] [expr {($x1 - $die_x) / $lef_dbu}] [expr {($y1 - $die_y) / $lef_dbu}]
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set lef_dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_x [$die xMin]
set die_y [$die yMin]
set die_rect [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

# layers
# signal layers up to the top of the routing range are obstructed, and the
# supply straps above them are the pins
set top_signal_layer [lindex [split $signal_layers -] end]
set obstructed_layers {}
set supply_layers {}
set below_top 1
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  if {$below_top} {
    lappend obstructed_layers [$layer getName]
  } else {
    lappend supply_layers [$layer getName]
  }
  if {[$layer getName] eq $top_signal_layer} {
    set below_top 0
  }
}

# clock ports
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set lef [open $view_dir/$top.lef w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef "UNITS\n  DATABASE MICRONS [expr {int($lef_dbu)}] ;\nEND UNITS\n"
puts $lef "MACRO $top"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN $top 0 0 ;"
puts $lef [format "  SIZE %.3f BY %.3f ;" [expr {[$die dx] / $lef_dbu}] [expr {[$die dy] / $lef_dbu}]]
puts $lef "  SYMMETRY X Y ;"

# signal pins
# each pin's own shapes, with the layer's spacing kept clear around them
set pin_cuts {}
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  puts $lef "  PIN $name"
  puts $lef "    DIRECTION [$bterm getIoType] ;"
  puts $lef "    USE [expr {$name in $clock_ports ? "CLOCK" : "SIGNAL"}] ;"
  foreach bpin [$bterm getBPins] {
    puts $lef "    PORT"
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      puts $lef "      LAYER [$layer getName] ;"
      puts $lef [lef_rect $rect]
      set space [$layer getSpacing]
      dict lappend pin_cuts [$layer getName] [list [expr {[$box xMin] - $space}] [expr {[$box yMin] - $space}] \
        [expr {[$box xMax] + $space}] [expr {[$box yMax] + $space}]]
    }
    puts $lef "    END"
  }
  puts $lef "  END $name"
}

# supply pins
# the straps that the chip's grid lands on
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type ni {POWER GROUND}} continue
  set name [$net getName]
  puts $lef "  PIN $name"
  puts $lef "    DIRECTION INOUT ;"
  puts $lef "    USE $type ;"
  puts $lef "    PORT"
  foreach layer_name $supply_layers {
    set rects {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
        lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[llength $rects] == 0} continue
    puts $lef "      LAYER $layer_name ;"
    foreach rect [lsort -unique $rects] {
      puts $lef [lef_rect $rect]
    }
  }
  puts $lef "    END"
  puts $lef "  END $name"
}

# obstructions
# the block's own routing obstructions mark the keep-out, which is left open
# for the chip's wires below M5
puts $lef "  OBS"
foreach layer_name $obstructed_layers {
  set rects [list $die_rect]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne $layer_name} continue
    set rects [subtract_rect $rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  }
  if {[dict exists $pin_cuts $layer_name]} {
    foreach cut [dict get $pin_cuts $layer_name] {
      set rects [subtract_rect $rects $cut]
    }
  }
  puts $lef "    LAYER $layer_name ;"
  foreach rect $rects {
    puts $lef [lef_rect $rect]
  }
}
puts $lef "  END"
puts $lef "END $top\n\nEND LIBRARY"
close $lef
