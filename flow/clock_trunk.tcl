# tiles and taps
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
lassign $trunk_tiles columns rows
set tile_width [expr {[$core dx] / double($dbu) / $columns}]
set tile_height [expr {[$core dy] / double($dbu) / $rows}]
proc indices {count} {
  set values {}
  for {set index 0} {$index < $count} {incr index} {
    lappend values $index
  }
  return $values
}
set tap_xs [lmap column [indices $columns] {expr {$core_x + ($column + 0.5) * $tile_width}}]
set tap_ys [lmap row [indices $rows] {expr {$core_y + ($row + 0.5) * $tile_height}}]

proc tile_of {inst} {
  global core_x core_y tile_width tile_height columns rows dbu
  lassign [centre $inst] x y
  set column [expr {min($columns - 1, max(0, int(($x / double($dbu) - $core_x) / $tile_width)))}]
  set row [expr {min($rows - 1, max(0, int(($y / double($dbu) - $core_y) / $tile_height)))}]
  list $column $row
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# sinks
# the pipeline gate is the gate whose output clocks region buffers; its loads
# are the rank regions, and every other load of the port is free. a level may
# have a second, held gate beside it
set pipeline_gates {}
foreach inst [$block getInsts] {
  if {![string match $clock_gate_pattern [[$inst getMaster] getName]]} continue
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match clock_region_* [[$iterm getInst] getName]]} {
      lappend pipeline_gates $inst
      break
    }
  }
}
set held_gate ""
if {$trunk_held_gate_pattern ne ""} {
  foreach gate $pipeline_gates {
    if {[string match $trunk_held_gate_pattern [$gate getName]]} {
      set held_gate $gate
    }
  }
  if {$held_gate eq ""} {
    error "trunk: no gate matches $trunk_held_gate_pattern"
  }
}
set full_gates [lsearch -all -inline -exact -not $pipeline_gates $held_gate]
if {[llength $full_gates] != 1} {
  error "trunk: [llength $full_gates] gates beside the held gate clock region buffers, the trunk takes one"
}
set pipeline_gate [lindex $full_gates 0]
set core_net [[$block findBTerm $trunk_clock] getNet]
foreach gate $pipeline_gates {
  if {[[$gate findITerm CLK] getNet] ne $core_net} {
    error "trunk: [$gate getName] is not on $trunk_clock"
  }
}
set gated_sinks [dict create]
set full_tiles {}
set free_sinks [dict create]
foreach gate $pipeline_gates {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set tile [tile_of [$iterm getInst]]
      dict lappend gated_sinks $tile $iterm
      if {$gate eq $pipeline_gate && $tile ni $full_tiles} {
        lappend full_tiles $tile
      }
    }
  }
}
foreach iterm [$core_net getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ni $pipeline_gates} {
    dict lappend free_sinks [tile_of [$iterm getInst]] $iterm
  }
}

# obstacles
# the keep-out, and every macro with its halo
set obstacles {}
set keepouts {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set fixed_cells {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    set halo [expr {round($macro_halo * $dbu)}]
    lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  } elseif {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
    lappend fixed_cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc overlaps {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other a0 b0 a1 b1
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
      return 1
    }
  }
  return 0
}

# a cell's place on the rows
# the row nearest the point, and the site nearest the cell centred on the
# point; a cell in the keep-out goes to the first row north of it, and one
# on a macro's halo to the nearest clear site along its row
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc place_cell {inst x y} {
  global block dbu keepouts obstacles fixed_cells site_width row_height core
  set master [$inst getMaster]
  set width [$master getWidth]
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set y [expr {[$core yMin] + int(ceil(($y1 - [$core yMin]) / double($row_height))) * $row_height}]
    }
  }
  set row_index [expr {int(($y - [$core yMin]) / $row_height)}]
  set row_y [expr {[$core yMin] + $row_index * $row_height}]
  set left [expr {[$core xMin] + round(($x - $width / 2.0 - [$core xMin]) / $site_width) * $site_width}]
  foreach step [indices 400] {
    foreach candidate [list [expr {$left - $step * $site_width}] [expr {$left + $step * $site_width}]] {
      set box [list $candidate $row_y [expr {$candidate + $width}] [expr {$row_y + $row_height}]]
      if {$candidate < [$core xMin] || $candidate + $width > [$core xMax]} continue
      if {[overlaps $box $obstacles] || [overlaps $box $keepouts] || [overlaps $box $fixed_cells]} continue
      foreach row [$block getRows] {
        if {[[$row getBBox] yMin] == $row_y} {
          $inst setOrient [$row getOrient]
        }
      }
      $inst setLocation $candidate $row_y
      $inst setPlacementStatus FIRM
      lappend fixed_cells $box
      return
    }
  }
  error "trunk: no clear site for [$inst getName] near ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}])"
}

proc add_buffer {name master input x y} {
  global block
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  place_cell $inst $x $y
  return $net
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# h-tree
# every node stands at the centre of the taps below it. a node splits its
# taps in halves, columns and rows in turn, or with four branches in both at
# once, so that the branches of one level have one length
set trunk_nets {}
set tap_inputs {}
set taps [dict create]
set branch_count [dict create]

proc halves {values} {
  set half [expr {[llength $values] / 2}]
  list [lrange $values 0 $half-1] [lrange $values $half end]
}

proc branch {level net columns rows split} {
  global tap_xs tap_ys trunk_masters trunk_nets taps branch_count trunk_branches
  set x [mean [lmap column $columns {lindex $tap_xs $column}]]
  set y [mean [lmap row $rows {lindex $tap_ys $row}]]
  set master [lindex $trunk_masters [expr {min($level, [llength $trunk_masters] - 1)}]]
  if {[llength $columns] == 1 && [llength $rows] == 1} {
    dict set taps [list $columns $rows] [add_buffer clock_tap_${columns}_$rows $master $net $x $y]
    if {$net ni $::tap_inputs} {
      lappend ::tap_inputs $net
    }
    return
  }
  dict incr branch_count $level
  set index [dict get $branch_count $level]
  set output [add_buffer clock_trunk_${level}_$index $master $net $x $y]
  lappend trunk_nets $output
  set next [expr {$level + 1}]
  if {$trunk_branches == 4 && [llength $columns] > 1 && [llength $rows] > 1} {
    foreach part_columns [halves $columns] {
      foreach part_rows [halves $rows] {
        branch $next $output $part_columns $part_rows columns
      }
    }
  } elseif {$split eq "columns" && [llength $columns] > 1 || [llength $rows] == 1} {
    foreach part [halves $columns] {
      branch $next $output $part $rows rows
    }
  } else {
    foreach part [halves $rows] {
      branch $next $output $columns $part columns
    }
  }
}

# root
# a buffer on the first row beside the port drives the wire to the centre
set port_box [[$block findBTerm $trunk_clock] getBBox]
set root_input [odb::dbNet_create $block ${trunk_clock}_trunk]
foreach iterm [$core_net getITerms] {
  $iterm disconnect
}
set root [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $trunk_masters 0]] clock_trunk_0_1]
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm connect $core_net
  } elseif {[$iterm isOutputSignal]} {
    $iterm connect $root_input
  }
}
$root_input setSigType CLOCK
place_cell $root [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}] [expr {[$core yMin] / double($dbu)}]
lappend trunk_nets $root_input
branch 1 $root_input [indices $columns] [indices $rows] columns

# gates at the taps
# the pipeline gate itself serves the first tile with rank regions, and a
# copy of it each further one. with a held gate, the tiles of the west column
# and those with registers of the pipeline gate keep it, and the held gate
# and its copies serve the rest. the free sinks of a tile hang on a gate of
# the same cell with its enables held high, so that the gated and free paths
# cross the same cell at every corner
set gate_master [[ord::get_db] findMaster $trunk_gate_master]
set tie_master [[ord::get_db] findMaster $trunk_tie_master]
set gated_nets {}
set free_nets {}
set copies 0
set copies_of [dict create]
dict for {tile tap_net} $taps {
  lassign $tile column row
  set tap [[driver_of $tap_net] getInst]
  lassign [$tap getLocation] tap_x tap_y
  if {[dict exists $gated_sinks $tile]} {
    set source $pipeline_gate
    if {$held_gate ne "" && $column > 0 && $tile ni $full_tiles} {
      set source $held_gate
    }
    set source_net [[$source findITerm GCLK] getNet]
    dict incr copies_of [$source getName] 0
    set copy [dict get $copies_of [$source getName]]
    if {$copy == 0} {
      set gate $source
      [$gate findITerm CLK] disconnect
      set net $source_net
    } else {
      set gate [odb::dbInst_create $block $gate_master "[$source getName]_$copy"]
      [$gate findITerm ENA] connect [[$source findITerm ENA] getNet]
      [$gate findITerm SE] connect [[$source findITerm SE] getNet]
      set net [odb::dbNet_create $block "[$source_net getName]_$copy"]
      $net setSigType CLOCK
      [$gate findITerm GCLK] connect $net
    }
    dict incr copies_of [$source getName]
    incr copies
    $gate swapMaster $gate_master
    [$gate findITerm CLK] connect $tap_net
    $gate setLocation $tap_x $tap_y
    $gate setPlacementStatus PLACED
    foreach iterm [dict get $gated_sinks $tile] {
      $iterm disconnect
      $iterm connect $net
    }
    lappend gated_nets $net
  }
  if {[dict exists $free_sinks $tile]} {
    set name clock_free_${column}_$row
    set gate [odb::dbInst_create $block $gate_master $name]
    set tie [odb::dbInst_create $block $tie_master ${name}_tie]
    set tie_net [odb::dbNet_create $block ${name}_high]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $tie_net
      }
    }
    [$gate findITerm ENA] connect $tie_net
    [$gate findITerm SE] connect $tie_net
    [$gate findITerm CLK] connect $tap_net
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$gate findITerm GCLK] connect $net
    foreach inst [list $gate $tie] {
      $inst setLocation $tap_x $tap_y
      $inst setPlacementStatus PLACED
    }
    foreach iterm [dict get $free_sinks $tile] {
      $iterm disconnect
      $iterm connect $net
    }
    lappend free_nets $net
  }
}
puts "trunk: [dict size $taps] taps, [llength $trunk_nets] trunk nets, $copies pipeline gates, [llength $free_nets] free gates"
if {$held_gate ne ""} {
  if {![dict exists $copies_of [$held_gate getName]]} {
    error "trunk: every tile keeps the pipeline gate, and [$held_gate getName] serves none"
  }
  dict for {name count} $copies_of {
    puts "trunk: $count tiles on $name"
  }
}
detailed_placement

# trees below the tap gates
# a pipeline gate drives the region buffers of its tile without a tree, so
# that every tile has the same stages. the free sinks mix registers with
# region buffers, and the builder's tree below each free gate delays the
# registers to the regions' time
set free_names [lmap net $free_nets {$net getName}]
if {[llength $free_names]} {
  clock_tree_synthesis {*}$cts_args -clk_nets $free_names
}

# the other clocks keep the builder's tree
set other_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [[$block findBTerm [get_full_name $source]] getNet]
    if {$net ne $core_net} {
      lappend other_nets [$net getName]
    }
  }
}
clock_tree_synthesis {*}$cts_args -root_buf $clock_root_buffer -clk_nets $other_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# mid arrival of a rising clock edge at a pin, slow corner
proc trunk_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene SS -digits 3 $pin]
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "trunk: no rising clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

proc sta_pin {iterm} {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# register clock pins below a cell, through buffers and gates
proc registers_below {inst} {
  set pins {}
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue cell]
    foreach output [$cell getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        set master [$load getMaster]
        if {[$master isSequential] && ![string match $::clock_gate_pattern [$master getName]]} {
          # spare flops load the clones but take no part in the aim
          if {![string match $::spare_pattern [$load getName]]} {
            lappend pins [sta_pin $iterm]
          }
        } elseif {![$master isBlock]} {
          lappend queue $load
        }
      }
    }
  }
  return $pins
}

# even arrivals
# each cell takes the master that brings the mean arrival of the registers
# below it nearest the aim, among those that keep every clock pin that it
# drives within the slew aim; where none keeps it, the one with the least
# slew serves. masters run from weak to strong, and only those on the aim's
# side of the present one are tried
proc cell_timing {registers loads} {
  set arrival [mean [lmap pin $registers {trunk_arrival $pin}]]
  set slew [tcl::mathfunc::max {*}[lmap pin $loads {get_property $pin slew_max_rise}]]
  list $arrival $slew
}

proc even_arrivals {insts masters} {
  global clone_slew_aim
  set changed 0
  foreach inst $insts {
    set aim [register_aim $inst]
    set registers [registers_below $inst]
    set loads {}
    foreach iterm [[[driver_of_inst $inst] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [sta_pin $iterm]
      }
    }
    set original [[$inst getMaster] getName]
    set index [lsearch -exact $masters $original]
    if {$index < 0} {
      set index 0
      $inst swapMaster [[ord::get_db] findMaster [lindex $masters 0]]
    }
    lassign [cell_timing $registers $loads] arrival slew
    set best [list $index $arrival $slew]
    set step [expr {$slew > $clone_slew_aim || $arrival > $aim ? 1 : -1}]
    for {set next [expr {$index + $step}]} {$next >= 0 && $next < [llength $masters]} {incr next $step} {
      $inst swapMaster [[ord::get_db] findMaster [lindex $masters $next]]
      lassign [cell_timing $registers $loads] arrival slew
      lassign $best best_index best_arrival best_slew
      if {$best_slew > $clone_slew_aim ? $slew < $best_slew
          : $slew <= $clone_slew_aim && abs($arrival - $aim) < abs($best_arrival - $aim)} {
        set best [list $next $arrival $slew]
      }
    }
    set index [lindex $best 0]
    $inst swapMaster [[ord::get_db] findMaster [lindex $masters $index]]
    incr changed [expr {[lindex $masters $index] ne $original}]
  }
  return $changed
}

# aim of a cell's registers
# the west column's tiles hold the port registers of the header inputs,
# whose hold is met at the flops' mean arrival, so they aim a little early.
# a clone takes its region buffer's tile, a region buffer or tap gate its own
proc register_aim {inst} {
  global trunk_register_arrival trunk_west_lead region_means
  set cell $inst
  if {[string match $::clock_gate_pattern [[$inst getMaster] getName]]} {
    set driver [driver_of [[$inst findITerm CLK] getNet]]
    if {$driver ne "" && [string match clock_region_* [[$driver getInst] getName]]} {
      set cell [$driver getInst]
      if {[dict exists $region_means $cell]} {
        return [dict get $region_means $cell]
      }
    }
  }
  lassign [tile_of $cell] column row
  expr {$trunk_register_arrival - ($column == 0 ? $trunk_west_lead : 0)}
}

proc driver_of_inst {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

# free registers alone in a tile
# the builder's tree below a free gate delays its registers to the time of
# the regions beside them, but where a tile's free sinks are registers
# alone there is no region to meet, and four flops so placed came 90 ps
# before the mean. buffers after such a gate bring them to the aim
dict for {tile sinks} $free_sinks {
  if {[lsearch -glob [lmap iterm $sinks {[$iterm getInst] getName}] clock_region_*] >= 0} continue
  lassign $tile column row
  set gate [$block findInst clock_free_${column}_$row]
  set aim [register_aim $gate]
  set registers [registers_below $gate]
  lassign [$gate getLocation] x y
  for {set count 0} {$count < $trunk_delay_limit} {incr count} {
    if {$aim - [mean [lmap pin $registers {trunk_arrival $pin}]] < $trunk_delay_tolerance} break
    set name clkbuf_free_${column}_${row}_$count
    insert_buffer -buffer_cell $trunk_delay_master -net [[[$gate findITerm GCLK] getNet] getName] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $name -net_name $name
    estimate_parasitics -placement
  }
  puts [format "trunk: %d registers alone under clock_free_%d_%d take %d buffers, %.1f ps against %.1f ps" \
    [llength $registers] $column $row $count [mean [lmap pin $registers {trunk_arrival $pin}]] $aim]
}

# clone loads
# a clone of few registers is fast and one of 32 slow, and region buffers
# drive from a few clones to thirty, which spread the registers of one tap
# by some 60 ps. each tap gate, then each region buffer and then each clone
# is sized so that the mean arrival of its registers comes nearest one aim,
# each finer step mending what the coarser one left
set clones {}
set regions {}
foreach inst [$block getInsts] {
  if {[string match clock_region_* [$inst getName]]} {
    lappend regions $inst
  } elseif {[string match $clock_gate_pattern [[$inst getMaster] getName]]} {
    set driver [driver_of [[$inst findITerm CLK] getNet]]
    if {$driver ne "" && [string match clock_region_* [[$driver getInst] getName]]} {
      lappend clones $inst
    }
  }
}
set tap_gates [lmap net [concat $gated_nets $free_nets] {[driver_of $net] getInst}]

# each resize moves the arrivals above and beside it a little, so the
# region buffers and clones are sized twice. clones of one region take the
# copies of a window bit from rank to rank, whose hold has about 9 ps of
# bare slack at the fast corner, so a clone aims at its region's mean as it
# stands, not at the region's aim: a late capture clone there cost some 550
# hold buffers a picosecond
set region_means [dict create]
foreach {cells masters label} [list $tap_gates $trunk_gate_masters "tap gates" \
  $regions $trunk_region_masters "region buffers" $clones $trunk_clone_masters clones \
  $regions $trunk_region_masters "region buffers" $clones $trunk_clone_masters clones] {
  set region_means [dict create]
  if {$label eq "clones" && $trunk_clone_aim eq "region"} {
    foreach region $regions {
      dict set region_means $region [mean [lmap pin [registers_below $region] {trunk_arrival $pin}]]
    }
  }
  set resized [even_arrivals $cells $masters]
  puts "trunk: $resized of [llength $cells] $label resized"
}
detailed_placement
estimate_parasitics -placement

# trunk wires at double spacing
# the router keeps no wider wire than the layer's least on this kit, and
# writes a wide rule's wires as taper (DRT-9973), so the rule sets spacing
create_ndr -name clock_trunk -spacing [list $trunk_layers *2]
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
