# VDD at (20 + 40i, 20 + 40j) with i + j even, VSS with i + j odd; the VDD
# bump nearest the keep-out centre is the sense line and feeds nothing
proc bump_list {die_ux die_uy centre_x centre_y} {
  global bump_pitch bump_first_vdd
  lassign $bump_first_vdd first_x first_y
  set bumps {}
  for {set i 0} {$first_x + $i * $bump_pitch < $die_ux} {incr i} {
    for {set j 0} {$first_y + $j * $bump_pitch < $die_uy} {incr j} {
      set net [expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}]
      lappend bumps [list $net [expr {$first_x + $i * $bump_pitch}] [expr {$first_y + $j * $bump_pitch}]]
    }
  }
  set sense {}
  set nearest 1e9
  foreach bump $bumps {
    lassign $bump net x y
    set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
    if {$net eq "VDD" && $distance < $nearest} {
      set nearest $distance
      set sense $bump
    }
  }
  return [lmap bump $bumps {
    list {*}$bump [expr {$bump eq $sense ? "sense" : "feeds"}]
  }]
}

# the keep-out is the block's one placement blockage
proc keepout_box {block} {
  set blockages [$block getBlockages]
  if {[llength $blockages] != 1} {
    error "bumps: [llength $blockages] placement blockages, where the keep-out is the only one"
  }
  set box [[lindex $blockages 0] getBBox]
  set dbu [$block getDbUnitsPerMicron]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
}

proc block_bumps {block} {
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  lassign [keepout_box $block] x0 y0 x1 y1
  return [bump_list [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}] \
    [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}

# feed points on the top straps of a bump's net under its landing pad, every
# quarter of the pad along each strap
proc pad_points {block net x y} {
  global bump_pad
  set dbu [$block getDbUnitsPerMicron]
  set half [expr {$bump_pad / 2.0}]
  set points {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      if {abs($centre - $x) > $half} continue
      foreach step {-0.375 -0.125 0.125 0.375} {
        set point_y [expr {$y + $step * $bump_pad}]
        if {$point_y * $dbu > [$box yMin] && $point_y * $dbu < [$box yMax]} {
          lappend points [list $centre $point_y]
        }
      }
    }
  }
  return $points
}
