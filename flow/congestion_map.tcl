source flow/settings.tcl
source flow/settings_route.tcl
set centre $::env(MAP_CENTRE)
set reach [expr {[info exists ::env(MAP_REACH)] ? $::env(MAP_REACH) : 12.0}]
set tile_gcells 5

read_db $build_dir/route/global.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# capacity of one gcell
# the tracks of each signal layer across a gcell, less the router's
# adjustment of that layer
set grid_xs [[$block getGCellGrid] getGridX]
set gcell [expr {[lindex $grid_xs 1] - [lindex $grid_xs 0]}]
set capacity 0.0
foreach track_grid [$block getTrackGrids] {
  set layer [$track_grid getTechLayer]
  set name [$layer getName]
  if {$name ni {M2 M3 M4 M5 M6 M7}} continue
  set tracks [expr {[$layer getDirection] eq "HORIZONTAL" ? [$track_grid getGridY] : [$track_grid getGridX]}]
  set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set adjustment [expr {[dict exists $route_layer_adjustment $name] ? [dict get $route_layer_adjustment $name] : 0.0}]
  set capacity [expr {$capacity + double($gcell) / $pitch * (1.0 - $adjustment)}]
}

# demand
# each signal net's guide on a layer takes one track of every gcell that it
# covers; a guide that only carries a via counts too, so the figure reads
# high against the router's own and serves to compare layouts
lassign $centre centre_x centre_y
set tile [expr {$gcell * $tile_gcells}]
set half [expr {int($reach * $dbu / $tile)}]
set tiles [expr {2 * $half + 1}]
set x0 [expr {round($centre_x * $dbu - ($half + 0.5) * $tile)}]
set y0 [expr {round($centre_y * $dbu - ($half + 0.5) * $tile)}]
set x1 [expr {$x0 + $tiles * $tile}]
set y1 [expr {$y0 + $tiles * $tile}]
array set demand {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] eq "M1"} continue
    set box [$guide getBox]
    for {set x [expr {max([$box xMin], $x0)}]} {$x < min([$box xMax], $x1)} {incr x $gcell} {
      for {set y [expr {max([$box yMin], $y0)}]} {$y < min([$box yMax], $y1)} {incr y $gcell} {
        set key [expr {($x - $x0) / $tile}],[expr {($y - $y0) / $tile}]
        incr demand($key)
      }
    }
  }
}

# map
set tile_capacity [expr {$capacity * $tile_gcells * $tile_gcells}]
puts [format "congestion: guides of M2 to M7 against their tracks, %.2f um tiles around (%.1f, %.1f), north up" \
  [expr {$tile / double($dbu)}] $centre_x $centre_y]
set values {}
for {set row [expr {$tiles - 1}]} {$row >= 0} {incr row -1} {
  set line {}
  for {set column 0} {$column < $tiles} {incr column} {
    set value [expr {[info exists demand($column,$row)] ? 100.0 * $demand($column,$row) / $tile_capacity : 0.0}]
    lappend line [format %4.0f $value]
    lappend values $value
  }
  puts "congestion: [join $line { }]"
}
set middle $half
set near {}
for {set row [expr {$middle - 1}]} {$row <= $middle + 1} {incr row} {
  for {set column [expr {$middle - 1}]} {$column <= $middle + 1} {incr column} {
    lappend near [expr {[info exists demand($column,$row)] ? 100.0 * $demand($column,$row) / $tile_capacity : 0.0}]
  }
}
puts [format "congestion: the nine tiles at the centre %.0f%% on average, %.0f%% at most; the map %.0f%% at most" \
  [expr {[tcl::mathop::+ {*}$near] / [llength $near]}] [tcl::mathfunc::max {*}$near] [tcl::mathfunc::max {*}$values]]
