# spare clusters
# a cluster stands at the centre of each cell of a grid over the core, and
# one in each strip between the last macro of an edge row and the core's
# east edge. its cells fill a few rows, left to right from its centre, and
# step over taps. a cluster on the keep-out, a macro or its halo moves to
# the nearest centre where every cell is clear
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc um {value} {
  expr {$value / double($::dbu)}
}

# obstacles
set blocked {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] keep-out]
}
set halo [expr {round($macro_halo * $dbu)}]
set macros {}
set fixed {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] "macro [$inst getName]"]
  } elseif {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
    lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

# first box of a list that a box overlaps
proc hit {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other a0 b0 a1 b1
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
      return $other
    }
  }
  return ""
}

# rows by their lower edge, each with its orientation and extent
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

# centres
set centres {}
lassign $spare_grid columns grid_rows
set cell_width [expr {[$core dx] / double($columns)}]
set cell_height [expr {[$core dy] / double($grid_rows)}]
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    lappend centres ${column}_$row [expr {round([$core xMin] + ($column + 0.5) * $cell_width)}] \
      [expr {round([$core yMin] + ($row + 0.5) * $cell_height)}]
  }
}

# the strips east of the last macro on the south and the north edge, at the
# macro's mid-height
foreach {edge row} [list south 0 north [expr {$grid_rows - 1}]] {
  set last ""
  foreach inst $macros {
    set box [$inst getBBox]
    set on_edge [expr {$edge eq "south" ? [$box yMin] - [$core yMin] < $cell_height
      : [$core yMax] - [$box yMax] < $cell_height}]
    if {$on_edge && ($last eq "" || [$box xMax] > [[$last getBBox] xMax])} {
      set last $inst
    }
  }
  if {$last eq ""} {
    error "spares: no macro on the $edge edge"
  }
  set box [$last getBBox]
  lappend centres ${columns}_$row [expr {([$box xMax] + $halo + [$core xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}]
}

# cluster contents
# masters in the order of the settings; each row of the cluster takes the
# next cell while it is the shortest
set contents {}
foreach {name count} $spare_cells {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no master $name"
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend contents $master
  }
}
set tie [$db findMaster $spare_tie_master]
set half [expr {[llength $contents] / 2}]
set members [concat [lrange $contents 0 $half-1] [lrepeat $spare_ties $tie] [lrange $contents $half end]]
set lengths [lrepeat $spare_rows 0]
set by_row [lrepeat $spare_rows {}]
foreach master $members {
  set shortest [lsearch -exact $lengths [tcl::mathfunc::min {*}$lengths]]
  lset by_row $shortest [concat [lindex $by_row $shortest] [list $master]]
  lset lengths $shortest [expr {[lindex $lengths $shortest] + [$master getWidth]}]
}

# places of a cluster's cells at a centre, or the obstacle in the way; the
# centre's row and those around it take the cells
proc cluster_places {x y} {
  global by_row lengths rows row_height site_width core blocked fixed spare_rows
  set first [expr {[$core yMin] + (($y - [$core yMin]) / $row_height - $spare_rows / 2) * $row_height}]
  set places {}
  set taken {}
  for {set index 0} {$index < $spare_rows} {incr index} {
    set row_y [expr {$first + $index * $row_height}]
    set segments [expr {[dict exists $rows $row_y] ? [dict get $rows $row_y] : {}}]
    set left [expr {$x - [lindex $lengths $index] / 2}]
    set left [expr {[$core xMin] + (($left - [$core xMin]) / $site_width) * $site_width}]
    foreach master [lindex $by_row $index] {
      while {1} {
        set box [list $left $row_y [expr {$left + [$master getWidth]}] [expr {$row_y + $row_height}]]
        set obstacle [hit $box $blocked]
        if {$obstacle ne ""} {
          return [list "" [lindex $obstacle 4]]
        }
        set in_row ""
        foreach segment $segments {
          lassign $segment x0 x1 orient
          if {$left >= $x0 && $left + [$master getWidth] <= $x1} {
            set in_row $orient
          }
        }
        if {$in_row eq ""} {
          return [list "" "no row"]
        }
        set tap [hit $box [concat $fixed $taken]]
        if {$tap eq ""} break
        set left [lindex $tap 2]
      }
      lappend places [list $master $left $row_y $in_row]
      lappend taken $box
      set left [expr {$left + [$master getWidth]}]
    }
  }
  list $places ""
}

# nearest clear centre, by Manhattan distance, in steps of rows and of ten
# sites
set step_x [expr {10 * $site_width}]
set reach [expr {round($spare_move_limit * $dbu)}]
set offsets {}
for {set dy [expr {-$reach / $row_height * $row_height}]} {$dy <= $reach} {incr dy $row_height} {
  for {set dx [expr {-$reach / $step_x * $step_x}]} {$dx <= $reach} {incr dx $step_x} {
    if {abs($dx) + abs($dy) <= $reach} {
      lappend offsets [list [expr {abs($dx) + abs($dy)}] $dx $dy]
    }
  }
}
set offsets [lsort -integer -index 0 $offsets]

# cells, ties and places
set low_pins {}
set cluster_count 0
set cell_count 0
foreach {cluster x y} $centres {
  lassign [cluster_places $x $y] places reason
  set moved_x $x
  set moved_y $y
  if {$places eq ""} {
    foreach offset $offsets {
      lassign $offset distance dx dy
      lassign [cluster_places [expr {$x + $dx}] [expr {$y + $dy}]] places
      if {$places ne ""} {
        set moved_x [expr {$x + $dx}]
        set moved_y [expr {$y + $dy}]
        break
      }
    }
    if {$places eq ""} {
      error "spares: no clear place within $spare_move_limit um of cluster $cluster at ([um $x], [um $y])"
    }
    puts [format "spares: cluster %s moved from (%.1f, %.1f) to (%.1f, %.1f) off %s" $cluster \
      [um $x] [um $y] [um $moved_x] [um $moved_y] $reason]
  }

  set ties {}
  set cells {}
  foreach place $places {
    lassign $place master left row_y orient
    if {$master eq $tie} {
      set inst [odb::dbInst_create $block $master spare_${cluster}_tie_[llength $ties]]
      set net [odb::dbNet_create $block spare_${cluster}_low_[llength $ties]]
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $net
        }
      }
      lappend ties $net
    } else {
      set inst [odb::dbInst_create $block $master spare_${cluster}_[llength $cells]]
      lappend cells $inst
    }
    $inst setOrient $orient
    $inst setLocation $left $row_y
    $inst setPlacementStatus FIRM
    lappend fixed [list $left $row_y [expr {$left + [$master getWidth]}] [expr {$row_y + $row_height}]]
    incr cell_count
  }

  # inputs low, alternately on each tie, and outputs open. the flops' clock
  # pins go on a clock now and on a gate clone of their tile in the gate
  # stage; the tree builder stops on a flop that may not be touched
  set index 0
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq $spare_clock_pin} {
        $iterm connect [[$block findBTerm $spare_clock] getNet]
        continue
      }
      $iterm connect [lindex $ties [expr {$index % [llength $ties]}]]
      incr index
    }
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net $ties {
    lappend low_pins [expr {[llength [$net getITerms]] - 1}]
    $net setDoNotTouch 1
    [[driver_of $net] getInst] setDoNotTouch 1
  }
  puts [format "spares: cluster %s at (%.1f, %.1f), %d cells, %d inputs on %d ties" $cluster \
    [um $moved_x] [um $moved_y] [llength $cells] $index [llength $ties]]
  incr cluster_count
}
global_connect
puts "spares: $cluster_count clusters, $cell_count cells with their ties, at most [tcl::mathfunc::max {*}$low_pins] inputs on a tie"
