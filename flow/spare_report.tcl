source flow/settings.tcl
source flow/settings_route.tcl
set stage [expr {[info exists ::env(SPARE_STAGE)] ? $::env(SPARE_STAGE) : "final"}]
set stage_dir $build_dir/$stage
set placed_stage place_opt
# an ECO's database is judged against its level's placement stage, chain
# order, spare clocks and spare map, since an ECO has none of its own
set level_dir [expr {[info exists ::env(LEVEL_BUILD_DIR)] ? $::env(LEVEL_BUILD_DIR) : $build_dir}]
set eco [expr {$level_dir ne $build_dir}]
set chain_file [expr {[info exists ::env(SPARE_CHAINS)] ? $::env(SPARE_CHAINS) : "$level_dir/cts/chains.txt"}]
set map_path [expr {$stage eq "final" ? "$build_dir/views/${top}_spares.csv" : "$stage_dir/${top}_spares.csv"}]
set stated_file $level_dir/clock_gates/spare_clocks.txt
set level_map $level_dir/views/${top}_spares.csv
set used_file $stage_dir/eco_spares.txt

if {[llength $spare_cells] == 0} {
  puts "spare report: $top places no spare cells (its spare_cells setting is empty)"
  exit 1
}

file mkdir $stage_dir
set report [open $stage_dir/spare_report.txt w]
set failed {}

proc say {text} {
  puts $::report $text
  puts "spare report: $text"
}

# each check returns its faults; one that stops on an error fails too
proc check {item body} {
  if {[catch {uplevel #0 $body} faults]} {
    set faults [list "could not run: $faults"]
  }
  foreach fault [lrange $faults 0 19] {
    say "  fault: $fault"
  }
  if {[llength $faults] > 20} {
    say "  ... [expr {[llength $faults] - 20}] faults more"
  }
  if {[llength $faults]} {
    say "fail: $item ([llength $faults] [expr {[llength $faults] == 1 ? "fault" : "faults"}])"
    lappend ::failed $item
  } else {
    say "pass: $item"
  }
  say ""
}

# spare list of the placement stage
set placed_list ""
set placed_db $level_dir/$placed_stage/$placed_stage.odb
if {[file exists $placed_db]} {
  read_db $placed_db
  set placed_list [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $spare_pattern [$inst getName]]} continue
    dict set placed_list [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  ord::clear
}

set stage_db $stage_dir/$stage.odb
if {![file exists $stage_db]} {
  say "no database $stage_db"
  say "verdict: FAIL"
  close $report
  exit 1
}
read_db $stage_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc um {value} {
  expr {$value / double($::dbu)}
}

proc function_of {master_name} {
  if {![regexp {^(.+?)x[0-9p]} $master_name -> function]} {
    return $master_name
  }
  return $function
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_name {iterm} {
  set net [$iterm getNet]
  expr {$net eq "NULL" ? "" : [$net getName]}
}

proc overlaps {box other} {
  lassign $box x0 y0 x1 y1
  lassign $other a0 b0 a1 b1
  expr {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1}
}

say "spares of $top at stage $stage, against stage $placed_stage"
say "databases $stage_db and $placed_db[expr {$placed_list eq "" ? " (missing)" : ""}], chain order $chain_file"
if {$eco} {
  say "the level's spare map $level_map and spare clocks $stated_file, the ECO's used spares $used_file"
}
say ""

# spares by cluster
set spares {}
set cluster_of [dict create]
set members [dict create]
set odd_names {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match $spare_pattern $name]} continue
  lappend spares $inst
  if {![regexp {^spare_(\d+_\d+)_(tie_)?\d+$} $name -> cluster]} {
    lappend odd_names $name
    continue
  }
  dict set cluster_of $inst $cluster
  dict lappend members $cluster $inst
}
set flops [lmap inst $spares {expr {[[$inst getMaster] isSequential] ? $inst : [continue]}}]
set ties [lmap inst $spares {expr {[[$inst getMaster] getName] eq $spare_tie_master ? $inst : [continue]}}]

# used spares
# on an ECO's database a spare whose output is on a net serves as logic; the
# rules of an unused spare then hold for the others alone
set used [dict create]
if {$eco} {
  foreach inst $spares {
    if {$inst in $ties} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        dict set used $inst [$iterm getNet]
      }
    }
  }
}

# obstacles
set halo [expr {round($macro_halo * $dbu)}]
set keepouts {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set macros {}
set halos {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
  lappend halos [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] [$inst getName]]
}

# grid centres, as the spare placement derives them
lassign $spare_grid columns grid_rows
set cell_width [expr {[$core dx] / double($columns)}]
set cell_height [expr {[$core dy] / double($grid_rows)}]
set grid_centres [dict create]
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    dict set grid_centres ${column}_$row [list [expr {round([$core xMin] + ($column + 0.5) * $cell_width)}] \
      [expr {round([$core yMin] + ($row + 0.5) * $cell_height)}]]
  }
}
foreach {edge row} [list south 0 north [expr {$grid_rows - 1}]] {
  set last ""
  foreach macro $macros {
    lassign $macro x0 y0 x1 y1
    set on_edge [expr {$edge eq "south" ? $y0 - [$core yMin] < $cell_height : [$core yMax] - $y1 < $cell_height}]
    if {$on_edge && ($last eq "" || $x1 > [lindex $last 2])} {
      set last $macro
    }
  }
  if {$last ne ""} {
    lassign $last x0 y0 x1 y1
    dict set grid_centres ${columns}_$row [list [expr {($x1 + $halo + [$core xMax]) / 2}] [expr {($y0 + $y1) / 2}]]
  }
}

# cluster places: the centre of its cells' bounding box
set places [dict create]
dict for {cluster cells} $members {
  set box [[lindex $cells 0] getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  foreach inst $cells {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  dict set places $cluster [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $x0 $y0 $x1 $y1]
}

# mix of the settings
set mix [dict create]
foreach {master count} $spare_cells {
  dict incr mix $master $count
}
dict incr mix $spare_tie_master $spare_ties
set functions {}
foreach master [dict keys $mix] {
  if {[function_of $master] ni $functions} {
    lappend functions [function_of $master]
  }
}

check "every spare is named for its cluster, and each of the [dict size $grid_centres] clusters holds the\
  settings' mix ([tcl::mathop::+ {*}[dict values $mix]] cells with its ties)[expr {$eco ? ", used or not" : ""}]" {
  set faults [lmap name $odd_names {string cat "$name names no cluster"}]
  set header [format "%-8s" cluster]
  foreach function $functions {
    append header [format " %6s" $function]
  }
  say "$header  cells[expr {$eco ? "  used" : ""}]"
  foreach cluster [lsort -dictionary [dict keys $grid_centres]] {
    set cells [expr {[dict exists $members $cluster] ? [dict get $members $cluster] : {}}]
    set by_function [dict create]
    set by_master [dict create]
    foreach inst $cells {
      set master [[$inst getMaster] getName]
      dict incr by_function [function_of $master]
      dict incr by_master $master
    }
    set line [format "%-8s" $cluster]
    foreach function $functions {
      append line [format " %6d" [expr {[dict exists $by_function $function] ? [dict get $by_function $function] : 0}]]
    }
    if {$eco} {
      say [format "%s  %-5d  %d" $line [llength $cells] [llength [lmap inst $cells {expr {[dict exists $used $inst] ? $inst : [continue]}}]]]
    } else {
      say "$line  [llength $cells]"
    }
    foreach master [lsort -unique [concat [dict keys $mix] [dict keys $by_master]]] {
      set want [expr {[dict exists $mix $master] ? [dict get $mix $master] : 0}]
      set have [expr {[dict exists $by_master $master] ? [dict get $by_master $master] : 0}]
      if {$want != $have} {
        lappend faults "cluster $cluster holds $have of $master, the settings ask for $want"
      }
    }
  }
  foreach cluster [dict keys $members] {
    if {![dict exists $grid_centres $cluster]} {
      lappend faults "cluster $cluster is not on the grid"
    }
  }
  say "[llength $spares] spares in [dict size $members] clusters: [expr {[llength $spares] - [llength $ties]}]\
    cells, of which [llength $flops] flops, and [llength $ties] ties[expr {$eco ? "; [dict size $used] cells used" : ""}]"
  set faults
}

# a cluster whose place is this far from its grid centre counts as moved;
# an unmoved one sits within a row and a tap of its centre
set move_tolerance 1.0
check "each cluster at its grid centre, or moved at most $spare_move_limit um off an obstacle there" {
  set faults {}
  say [format "%-8s %-16s %-16s %8s  %s" cluster "place (um)" "grid centre (um)" "move" ""]
  foreach cluster [lsort -dictionary [dict keys $grid_centres]] {
    lassign [dict get $grid_centres $cluster] grid_x grid_y
    if {![dict exists $places $cluster]} {
      say [format "%-8s %-16s (%5.1f, %5.1f)   missing" $cluster - [um $grid_x] [um $grid_y]]
      lappend faults "cluster $cluster is missing"
      continue
    }
    lassign [dict get $places $cluster] x y x0 y0 x1 y1
    set dx [expr {$x - $grid_x}]
    set dy [expr {$y - $grid_y}]
    set move [um [expr {abs($dx) + abs($dy)}]]
    set note ""
    if {$move > $move_tolerance} {
      # the obstacle that the cluster's box would meet at its grid centre
      set back [list [expr {$x0 - $dx}] [expr {$y0 - $dy}] [expr {$x1 - $dx}] [expr {$y1 - $dy}]]
      set reason ""
      foreach box $keepouts {
        if {[overlaps $back $box]} {
          set reason keep-out
        }
      }
      foreach box $halos {
        if {$reason eq "" && [overlaps $back $box]} {
          set reason "SRAM [lindex $box 4] or its halo"
        }
      }
      set note [format "moved (%+.1f, %+.1f) off %s" [um $dx] [um $dy] [expr {$reason eq "" ? "nothing" : $reason}]]
      if {$reason eq ""} {
        lappend faults "cluster $cluster moved [format %.1f $move] um with no obstacle at its grid centre"
      }
      if {$move > $spare_move_limit} {
        lappend faults "cluster $cluster moved [format %.1f $move] um, over the limit of $spare_move_limit um"
      }
    }
    say [format "%-8s (%5.1f, %5.1f)   (%5.1f, %5.1f)   %6.1f um  %s" $cluster [um $x] [um $y] \
      [um $grid_x] [um $grid_y] $move $note]
  }
  set faults
}

# tie nets
# a tie net is its own cluster's, driven by one of its tie cells, and holds
# spare inputs only
set tie_faults {}
foreach inst $ties {
  set cluster [dict get $cluster_of $inst]
  set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  set net [[lindex $outputs 0] getNet]
  if {$net eq "NULL" || ![regexp "^spare_${cluster}_low_\\d+\$" [$net getName]]} {
    lappend tie_faults "tie [$inst getName] drives [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
    continue
  }
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {$load ne $inst && (![dict exists $cluster_of $load] || [dict get $cluster_of $load] ne $cluster)} {
      lappend tie_faults "tie net [$net getName] reaches [$load getName]/[[$iterm getMTerm] getName] outside its cluster"
    }
  }
  if {[llength [$net getBTerms]]} {
    lappend tie_faults "tie net [$net getName] reaches a port"
  }
}

check "every [expr {$eco ? "unused " : ""}]spare input tied low to its own cluster's tie net, but the flops' $spare_clock_pin" {
  set faults $tie_faults
  set tied 0
  foreach inst $spares {
    if {$inst in $ties || ![dict exists $cluster_of $inst] || [dict exists $used $inst]} continue
    set cluster [dict get $cluster_of $inst]
    set sequential [[$inst getMaster] isSequential]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [[$iterm getMTerm] getName]
      if {$sequential && $pin eq $spare_clock_pin} continue
      set net [$iterm getNet]
      set where "[$inst getName]/$pin"
      if {$net eq "NULL"} {
        lappend faults "$where is open"
        continue
      }
      if {![regexp "^spare_${cluster}_low_\\d+\$" [$net getName]]} {
        lappend faults "$where is on [$net getName], not on a tie net of cluster $cluster"
        continue
      }
      set driver [driver_of $net]
      if {$driver eq "NULL" || ![regexp "^spare_${cluster}_tie_\\d+\$" [[$driver getInst] getName]] \
          || [[[$driver getInst] getMaster] getName] ne $spare_tie_master} {
        lappend faults "$where: [$net getName] is not driven by its $spare_tie_master"
        continue
      }
      incr tied
    }
  }
  say "$tied inputs on the tie nets of [llength $ties] tie cells"
  set faults
}

if {!$eco} {
  check "every spare output open, but each tie cell's own net" {
    set faults {}
    set open 0
    foreach inst $spares {
      if {$inst in $ties} continue
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        if {[$iterm getNet] ne "NULL"} {
          lappend faults "[$inst getName]/[[$iterm getMTerm] getName] drives [net_name $iterm]"
        } else {
          incr open
        }
      }
    }
    say "$open outputs open"
    set faults
  }
}

# used spares against the ECO's list
# a line names a spare, its master, its output net and its input nets in the
# master's pin order, a pin pair tied together naming one net twice; names
# keep their escapes, so lines are split at spaces, not read as lists
proc input_pins {inst} {
  set pins {}
  foreach mterm [[$inst getMaster] getMTerms] {
    set iterm [$inst findITerm [$mterm getName]]
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc used_fields {inst} {
  set inputs [lmap iterm [input_pins $inst] {
    expr {[$iterm getNet] eq "NULL" ? "(open)" : [[$iterm getNet] getName]}
  }]
  list [[$inst getMaster] getName] [[dict get $::used $inst] getName] {*}$inputs
}

if {$eco} {
  check "every used spare stated in [file tail $used_file] with its master, output net and input nets, and\
    every stated spare used" {
    if {![file exists $used_file]} {
      error "no list of used spares $used_file"
    }
    set stream [open $used_file]
    set lines [split [read $stream] \n]
    close $stream
    set stated_use [dict create]
    set faults {}
    set number 0
    foreach line $lines {
      incr number
      set line [string trim $line]
      if {$line eq "" || [string match #* $line]} continue
      set fields [regexp -all -inline {\S+} $line]
      if {[llength $fields] < 3} {
        error "unparsed line $number of $used_file: $line"
      }
      if {[dict exists $stated_use [lindex $fields 0]]} {
        lappend faults "[lindex $fields 0] is stated twice"
      }
      dict set stated_use [lindex $fields 0] [lrange $fields 1 end]
    }

    say [format "%-14s %-8s %-22s %s" spare cluster cell "output, inputs in pin order"]
    foreach pair [lsort -dictionary -index 0 [lmap inst [dict keys $used] {list [$inst getName] $inst}]] {
      lassign $pair name inst
      set fields [used_fields $inst]
      set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
      set pins [list "[[$output getMTerm] getName]=[lindex $fields 1]"]
      foreach iterm [input_pins $inst] net [lrange $fields 2 end] {
        lappend pins "[[$iterm getMTerm] getName]=$net"
      }
      set cluster [expr {[dict exists $cluster_of $inst] ? [dict get $cluster_of $inst] : "-"}]
      say [format "%-14s %-8s %-22s %s" $name $cluster [lindex $fields 0] [join $pins " "]]
      if {![dict exists $stated_use $name]} {
        lappend faults "$name ([lindex $fields 0]) drives [lindex $fields 1] but is not stated"
      } elseif {[join [dict get $stated_use $name] " "] ne [join $fields " "]} {
        lappend faults "$name is [join $fields " "] in the database, stated as [join [dict get $stated_use $name] " "]"
      }
    }
    dict for {name fields} $stated_use {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || $inst ni $spares} {
        lappend faults "$name is stated but is no spare of the database"
      } elseif {![dict exists $used $inst]} {
        lappend faults "$name is stated but its output is open"
      }
    }
    say "[dict size $used] spares used, [dict size $stated_use] stated in $used_file"
    set faults
  }

  # a used flop that stays out of the scan chains keeps its scan pins tied
  set held_scan_pins {SE SI}
  check "every used spare off the tie nets (but a used flop's [join $held_scan_pins " and "] on its own\
    cluster's), every input on a driven net, and its output net driven by it alone" {
    set faults {}
    set held 0
    foreach inst [dict keys $used] {
      set name [$inst getName]
      set cluster [expr {[dict exists $cluster_of $inst] ? [dict get $cluster_of $inst] : "-"}]
      set sequential [[$inst getMaster] isSequential]
      foreach iterm [input_pins $inst] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          lappend faults "$name/$pin is open"
        } elseif {[regexp {^spare_(\d+_\d+)_low_\d+$} [$net getName] -> tie_cluster]} {
          if {$sequential && $pin in $held_scan_pins && $tie_cluster eq $cluster} {
            incr held
          } else {
            lappend faults "$name/$pin is still on tie net [$net getName]"
          }
        } elseif {[driver_of $net] eq "NULL"
            && [llength [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "INPUT" ? $bterm : [continue]}}]] == 0} {
          lappend faults "$name/$pin is on [$net getName], which nothing drives"
        }
      }
      set net [dict get $used $inst]
      set drivers [llength [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]]
      incr drivers [llength [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "INPUT" ? $bterm : [continue]}}]]
      if {$drivers != 1} {
        lappend faults "$name drives [$net getName], which has $drivers drivers"
      }
    }
    say "[dict size $used] used spares, [expr {[llength $spares] - [llength $ties] - [dict size $used]}] unused\
      with their outputs open; $held scan pins of used flops left tied"
    set faults
  }
}

# clones by tile of the trunk's grid
lassign $trunk_tiles tile_columns tile_rows
proc tile_of {x y} {
  global core tile_columns tile_rows
  list [expr {min($tile_columns - 1, ($x - [$core xMin]) * $tile_columns / [$core dx])}] \
    [expr {min($tile_rows - 1, ($y - [$core yMin]) * $tile_rows / [$core dy])}]
}

set flop_clocks [dict create]
# the gate stage states each spare flop's clone, the nearest of its tile
# there; clones move a little in later legalization, so the tile is shown
# here, and the clone must be the one stated
set stated [dict create]
if {[file exists $stated_file]} {
  set file [open $stated_file]
  # names keep their escapes, so the lines are split, not read as lists
  foreach line [split [string trim [read $file]] \n] {
    lassign [split $line " "] flop clone
    dict set stated $flop $clone
  }
  close $file
}

check "every [expr {$eco ? "unused " : ""}]spare flop's $spare_clock_pin on the gate clone of $spare_clock that the gate stage stated for its tile of the trunk's $tile_columns x $tile_rows grid" {
  set faults {}
  if {[dict size $stated] == 0} {
    lappend faults "no clones stated in $stated_file"
  }
  say [format "%-14s %-8s %-18s %-44s %-8s %s" flop tile "clock net" clone "tile" "distance"]
  foreach inst $flops {
    if {[dict exists $used $inst]} continue
    set tile [tile_of {*}[centre $inst]]
    set iterm [$inst findITerm $spare_clock_pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend faults "[$inst getName]/$spare_clock_pin is open"
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      lappend faults "[$inst getName]/$spare_clock_pin is on [$net getName], which nothing drives"
      continue
    }
    set clone [$driver getInst]
    set clone_clock [$clone findITerm CLK]
    set region [expr {$clone_clock eq "NULL" || [$clone_clock getNet] eq "NULL" ? "NULL" : [driver_of [$clone_clock getNet]]}]
    if {![string match $clock_gate_pattern [[$clone getMaster] getName]] || $region eq "NULL" \
        || ![string match clock_region_* [[$region getInst] getName]]} {
      lappend faults "[$inst getName]/$spare_clock_pin is on [$net getName], driven by [$clone getName]\
        ([[$clone getMaster] getName]), which is no gate clone under a region buffer"
      continue
    }
    set clone_tile [tile_of {*}[centre $clone]]
    lassign [centre $inst] x y
    lassign [centre $clone] clone_x clone_y
    set distance [um [expr {abs($clone_x - $x) + abs($clone_y - $y)}]]
    say [format "%-14s %-8s %-18s %-44s %-8s %5.1f um" [$inst getName] [join $tile ,] [$net getName] \
      [$clone getName] [join $clone_tile ,] $distance]
    if {![dict exists $stated [$inst getName]] || [dict get $stated [$inst getName]] ne [$clone getName]} {
      lappend faults "[$inst getName] is clocked by [$clone getName], not by the clone that the gate stage stated"
    }
    set source [$clone_clock getNet]
    for {set depth 0} {$depth < 32 && [llength [$source getBTerms]] == 0} {incr depth} {
      set upper [driver_of $source]
      if {$upper eq "NULL"} break
      set upper [$upper getInst]
      set inputs [lmap pin [$upper getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
      set source [expr {[$upper findITerm CLK] ne "NULL" ? [[$upper findITerm CLK] getNet] : [[lindex $inputs 0] getNet]}]
    }
    if {[llength [$source getBTerms]] == 0 || [[lindex [$source getBTerms] 0] getName] ne $spare_clock} {
      lappend faults "[$inst getName] is clocked from [$source getName], not from $spare_clock"
    }
    dict set flop_clocks $inst [$net getName]
  }
  set faults
}

check "no spare in the keep-out, on an SRAM or on its halo of $macro_halo um" {
  set faults {}
  foreach inst $spares {
    set box [$inst getBBox]
    set cell [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach keepout $keepouts {
      if {[overlaps $cell $keepout]} {
        lappend faults "[$inst getName] at ([format %.2f [um [$box xMin]]], [format %.2f [um [$box yMin]]]) is in the keep-out"
      }
    }
    foreach box $halos {
      if {[overlaps $cell $box]} {
        lappend faults "[$inst getName] is on SRAM [lindex $box 4] or its halo"
      }
    }
  }
  say "[llength $spares] spares against [llength $keepouts] keep-out and [llength $macros] SRAMs"
  set faults
}

check "no spare flop in a scan chain: [expr {$eco ? "unused flops' " : ""}]SI tied, QN open and no spare in $chain_file" {
  set faults {}
  foreach inst $flops {
    if {[dict exists $used $inst]} continue
    set scan_in [$inst findITerm SI]
    set output [$inst findITerm QN]
    if {$scan_in eq "NULL" || ![string match spare_*_low_* [net_name $scan_in]]} {
      lappend faults "[$inst getName]/SI is not tied"
    }
    if {$output eq "NULL" || [$output getNet] ne "NULL"} {
      lappend faults "[$inst getName]/QN is not open"
    }
  }
  set stream [open $chain_file]
  set chains 0
  set links 0
  foreach line [split [read $stream] \n] {
    if {[string trim $line] eq ""} continue
    if {[string match "chain *" $line]} {
      incr chains
      continue
    }
    if {![string match "  *" $line] || [llength [string trim $line]] != 1} {
      error "unparsed line in $chain_file: $line"
    }
    incr links
    if {[string match $spare_pattern [string trim $line]]} {
      lappend faults "[string trim $line] is in a scan chain"
    }
  }
  close $stream
  if {$chains == 0} {
    error "$chain_file holds no chain"
  }
  say "$chains chains of $links flops read"
  set faults
}

# farthest core site from a cluster
# every tenth site of each row and the core's edges where a row meets them,
# by Manhattan distance to the nearest cluster's place, outside the keep-out
# and the SRAMs. the core's top edge runs 0.04 um above the north SRAMs,
# where no row is, so an edge point counts only on a row
set reach_limit 20.0

# farthest of the points from the nearest of the centres {name x y ...}
proc farthest {points centres} {
  set worst -1
  foreach {x y} $points {
    set best -1
    foreach {name centre_x centre_y} $centres {
      set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
      if {$best < 0 || $distance < $best} {
        set best $distance
        set nearest $name
      }
    }
    if {$best > $worst} {
      set worst $best
      set worst_at [list $x $y $nearest]
    }
  }
  list $worst {*}$worst_at
}

check "every core site outside the keep-out and the SRAMs within $reach_limit um of a cluster" {
  set cluster_centres {}
  dict for {cluster place} $places {
    lappend cluster_centres $cluster {*}[lrange $place 0 1]
  }
  if {[llength $cluster_centres] == 0} {
    error "no cluster"
  }
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set step [expr {10 * $site_width}]
  set candidates {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x $step} {
      lappend candidates $x [$box yMin]
    }
    lappend candidates [$box xMax] [$box yMin] [$box xMax] [$box yMax] [$box xMin] [$box yMax]
  }
  set edge_points {}
  for {set x [$core xMin]} {$x < [$core xMax]} {incr x $step} {
    lappend edge_points $x [$core yMin] $x [$core yMax]
  }
  for {set y [$core yMin]} {$y < [$core yMax]} {incr y [expr {$step / 2}]} {
    lappend edge_points [$core xMin] $y [$core xMax] $y
  }
  lappend edge_points [$core xMin] [$core yMin] [$core xMax] [$core yMin] [$core xMin] [$core yMax] \
    [$core xMax] [$core yMax]
  set edge_rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] == [$core xMin] || [$box xMax] == [$core xMax] || [$box yMin] == [$core yMin] \
        || [$box yMax] == [$core yMax]} {
      lappend edge_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set off_rows 0
  foreach {x y} $edge_points {
    set on_row 0
    foreach box $edge_rows {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set on_row 1
        break
      }
    }
    if {$on_row} {
      lappend candidates $x $y
    } else {
      incr off_rows
    }
  }

  set obstacles [concat $keepouts $macros]
  set points {}
  foreach {x y} $candidates {
    set inside 0
    foreach box $obstacles {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      lappend points $x $y
    }
  }
  if {[llength $points] == 0} {
    error "no site sampled"
  }

  lassign [farthest $points $cluster_centres] worst x y cluster
  lassign [dict get $places $cluster] cluster_x cluster_y
  say [format "%d points sampled (%d edge points on no row left out)" [expr {[llength $points] / 2}] $off_rows]
  say [format "farthest (%.2f, %.2f) um, %.2f um from cluster %s at (%.2f, %.2f)" [um $x] [um $y] [um $worst] \
    $cluster [um $cluster_x] [um $cluster_y]]
  set grid_list {}
  dict for {name centre} $grid_centres {
    lappend grid_list $name {*}$centre
  }
  lassign [farthest $points $grid_list] grid_worst grid_x grid_y grid_cluster
  say [format "against the grid centres instead: (%.2f, %.2f) um, %.2f um from the centre of %s" [um $grid_x] \
    [um $grid_y] [um $grid_worst] $grid_cluster]
  expr {[um $worst] > $reach_limit ? [list [format "(%.2f, %.2f) is %.2f um from cluster %s, over %s um" \
    [um $x] [um $y] [um $worst] $cluster $reach_limit]] : {}}
}

# share of the functional instances
# counted as the layout figures count placed instances, SRAMs included, and
# again as the composition's floorplan count, which leaves out the SRAMs and
# the spares
set share_band {1.5 3.0}
check "spares [join $share_band " to "]% of the functional placed instances" {
  set figure_count 0
  set composition_count 0
  set macro_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock]} {
      incr figure_count
      incr macro_count
      continue
    }
    if {$type ni {CORE_WELLTAP CORE_SPACER} && ![string match ENDCAP* $type]
        && ![string match $spare_pattern [$inst getName]]} {
      incr composition_count
    }
    if {$type in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} continue
    incr figure_count
  }
  set functional [expr {$figure_count - [llength $spares]}]
  set share [expr {100.0 * [llength $spares] / max(1, $functional)}]
  say "placed instances $figure_count, of which $macro_count SRAMs and [llength $spares] spares: functional $functional"
  say "composition's floorplan count $composition_count, with the SRAMs [expr {$composition_count + $macro_count}]"
  say [format "spares %.2f%% of the functional placed instances" $share]
  set faults {}
  if {$composition_count + $macro_count != $functional} {
    lappend faults "the layout figures give $functional functional instances, the composition's count\
      [expr {$composition_count + $macro_count}] with the SRAMs"
  }
  lassign $share_band low high
  if {$share < $low || $share > $high} {
    lappend faults [format "share %.2f%% is outside %s%% to %s%%" $share $low $high]
  }
  set faults
}

if {!$eco} {
  check "every cluster holds every spare function of the settings ([join $functions {, }])" {
    set faults {}
    foreach cluster [lsort -dictionary [dict keys $grid_centres]] {
      set held [lmap inst [expr {[dict exists $members $cluster] ? [dict get $members $cluster] : {}}] {
        function_of [[$inst getMaster] getName]
      }]
      foreach function $functions {
        if {$function ni $held} {
          lappend faults "cluster $cluster holds no $function"
        }
      }
    }
    set faults
  }
}

# what an ECO leaves for the next one
# the unused copies of each spare master by cluster, each cluster's masters
# with none left, and the reach of each master from the clusters that still
# hold one, on the sites of the reach item; listed, not judged
set spare_masters [lmap master [dict keys $mix] {expr {$master eq $spare_tie_master ? [continue] : $master}}]
if {$eco} {
  check "used-up functions of each cluster, the masters of which no unused copy is left there (listed)" {
    set unused_copies [dict create]
    set used_up 0
    foreach cluster [lsort -dictionary [dict keys $members]] {
      set counts [dict create]
      set taken [dict create]
      foreach master $spare_masters {
        dict set counts $master 0
      }
      foreach inst [dict get $members $cluster] {
        set master [[$inst getMaster] getName]
        if {$master eq $spare_tie_master} continue
        if {[dict exists $used $inst]} {
          dict incr taken $master
        } else {
          dict incr counts $master
        }
      }
      dict set unused_copies $cluster $counts
      if {[dict size $taken] == 0} continue
      set none_left [lmap master $spare_masters {expr {[dict get $counts $master] ? [continue] : $master}}]
      if {[llength $none_left]} {
        incr used_up
      }
      say "cluster $cluster: used [join [lmap {master count} $taken {string cat "$master $count"}] ", "];\
        used up: [expr {[llength $none_left] ? [join $none_left ", "] : "none"}]"
    }
    set with_used [llength [lsort -unique [lmap inst [dict keys $used] {
      expr {[dict exists $cluster_of $inst] ? [dict get $cluster_of $inst] : [continue]}
    }]]]
    say "used spares in $with_used of [dict size $members] clusters, a function used up in $used_up"
    list
  }

  check "reach of each spare function: farthest core site from a cluster that still holds an unused copy (listed)" {
    if {![info exists points] || [llength $points] == 0} {
      error "no sites sampled by the reach item"
    }
    say [format "%-22s %-9s %-9s %s" cell clusters reach "farthest site, nearest cluster with a copy"]
    foreach master $spare_masters {
      set centres {}
      dict for {cluster counts} $unused_copies {
        if {[dict get $counts $master] > 0 && [dict exists $places $cluster]} {
          lappend centres $cluster {*}[lrange [dict get $places $cluster] 0 1]
        }
      }
      if {[llength $centres] == 0} {
        say [format "%-22s %-9d none left" $master 0]
        continue
      }
      lassign [farthest $points $centres] worst x y cluster
      say [format "%-22s %-9d %5.2f um  (%.2f, %.2f) um, cluster %s" $master [expr {[llength $centres] / 3}] \
        [um $worst] [um $x] [um $y] $cluster]
    }
    list
  }
}

# spare list of this stage
set stage_list [dict create]
foreach inst $spares {
  dict set stage_list [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
    [$inst getOrient] [$inst getPlacementStatus]]
}

check "spare list of [expr {$eco ? "the level's " : ""}]stage $placed_stage (name, master, location, orientation, status) identical in stage $stage" {
  if {$placed_list eq ""} {
    error "no database $placed_db"
  }
  set faults {}
  dict for {name fields} $placed_list {
    if {![dict exists $stage_list $name]} {
      lappend faults "$name of $placed_stage is missing"
    } elseif {[dict get $stage_list $name] ne $fields} {
      lassign $fields master x y orient status
      lassign [dict get $stage_list $name] new_master new_x new_y new_orient new_status
      lappend faults [format "%s: %s at (%.3f, %.3f) %s %s in %s, %s at (%.3f, %.3f) %s %s in %s" $name \
        $master [um $x] [um $y] $orient $status $placed_stage $new_master [um $new_x] [um $new_y] $new_orient \
        $new_status $stage]
    }
  }
  dict for {name fields} $stage_list {
    if {![dict exists $placed_list $name]} {
      lappend faults "$name is new in $stage"
    }
  }
  set unfixed 0
  set touchable 0
  foreach inst $spares {
    if {[$inst getPlacementStatus] ne "FIRM"} {
      incr unfixed
    }
    if {![[$inst getMaster] isSequential] && ![$inst isDoNotTouch] && ![dict exists $used $inst]} {
      incr touchable
    }
  }
  if {$unfixed} {
    lappend faults "$unfixed spares are not FIRM"
  }
  if {$touchable} {
    lappend faults "$touchable [expr {$eco ? "unused " : ""}]logic spares or ties are not dont_touch"
  }
  if {$eco} {
    set kept [llength [lmap inst [dict keys $used] {expr {[$inst isDoNotTouch] ? $inst : [continue]}}]]
    say "[dict size $placed_list] spares in $placed_stage, [dict size $stage_list] in $stage;\
      every spare FIRM, unused logic and ties dont_touch: [expr {$unfixed + $touchable == 0 ? "yes" : "no"}];\
      $kept of [dict size $used] used spares dont_touch"
  } else {
    say "[dict size $placed_list] spares in $placed_stage, [dict size $stage_list] in $stage;\
      every spare FIRM, logic and ties dont_touch: [expr {$unfixed + $touchable == 0 ? "yes" : "no"}]"
  }
  set faults
}

# a row of the spare map: name, cell, cluster, centre, tie nets and the
# clock net of a flop, as its check found it or, for a used flop, its own
proc map_row {inst} {
  global cluster_of flop_clocks used spare_clock_pin
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [net_name $iterm]
    if {[string match spare_*_low_* $net] && $net ni $nets} {
      lappend nets $net
    }
  }
  set clock [expr {[dict exists $flop_clocks $inst] ? [dict get $flop_clocks $inst] : ""}]
  if {[dict exists $used $inst] && [[$inst getMaster] isSequential]} {
    set clock [net_name [$inst findITerm $spare_clock_pin]]
  }
  lassign [centre $inst] x y
  list [$inst getName] [[$inst getMaster] getName] \
    [expr {[dict exists $cluster_of $inst] ? [dict get $cluster_of $inst] : ""}] [format %.3f [um $x]] \
    [format %.3f [um $y]] [join [lsort $nets] " "] $clock
}

set map_header "name,cell,cluster,x_um,y_um,tie_net,clock_net"
if {$eco} {
  check "every spare as in the level's spare map [file tail $level_map] (cell, cluster, place; an unused one\
    with its tie and clock nets)" {
    if {![file exists $level_map]} {
      error "no spare map $level_map"
    }
    set stream [open $level_map]
    set lines [split [string trimright [read $stream] \n] \n]
    close $stream
    if {[lindex $lines 0] ne $map_header} {
      error "$level_map begins with [lindex $lines 0], not $map_header"
    }
    set level_rows [dict create]
    foreach line [lrange $lines 1 end] {
      set fields [split $line ,]
      if {[llength $fields] != 7} {
        error "unparsed line in $level_map: $line"
      }
      dict set level_rows [lindex $fields 0] $fields
    }
    set faults {}
    set names {}
    foreach inst $spares {
      set row [map_row $inst]
      set name [lindex $row 0]
      lappend names $name
      if {![dict exists $level_rows $name]} {
        lappend faults "$name is not in the level's spare map"
        continue
      }
      set compared [expr {[dict exists $used $inst] ? 5 : 7}]
      set level_row [dict get $level_rows $name]
      foreach column [lrange [split $map_header ,] 1 $compared-1] here [lrange $row 1 $compared-1] \
          there [lrange $level_row 1 $compared-1] {
        if {$here ne $there} {
          lappend faults "$name: $column \"$here\" here, \"$there\" in the level's spare map"
        }
      }
    }
    foreach name [dict keys $level_rows] {
      if {$name ni $names} {
        lappend faults "$name of the level's spare map is missing"
      }
    }
    say "[dict size $level_rows] rows of $level_map, [llength $spares] spares here"
    set faults
  }
}

# spare map
check "spare map [file tail $map_path] written" {
  file mkdir [file dirname $map_path]
  set stream [open $map_path w]
  # an ECO's map also names each spare's use, and a used one's nets
  puts $stream [expr {$eco ? "$map_header,use,output_net,input_nets" : $map_header}]
  foreach pair [lsort -dictionary -index 0 [lmap inst $spares {list [$inst getName] $inst}]] {
    set inst [lindex $pair 1]
    set row [map_row $inst]
    if {$eco && [dict exists $used $inst]} {
      lappend row used {*}[lrange [used_fields $inst] 1 1] [join [lrange [used_fields $inst] 2 end] " "]
    } elseif {$eco} {
      lappend row spare "" ""
    }
    puts $stream [join $row ,]
  }
  close $stream
  say "[llength $spares] rows in $map_path (cell centres)"
  list
}

if {[llength $failed]} {
  say "verdict: FAIL, [llength $failed] of the checks failed"
  close $report
  exit 1
}
say "verdict: PASS"
close $report
