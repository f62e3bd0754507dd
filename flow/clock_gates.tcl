source flow/settings.tcl
source flow/settings_route.tcl
source flow/figures.tcl
set stage_dir $build_dir/clock_gates
file mkdir $stage_dir

foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_db $build_dir/place_opt/place_opt.odb
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_thread_count $other_threads
set_routing_layers -signal $signal_layers -clock $clock_layers

# gate clones by region
# a copy between two ranks sees the 5% variation on both unshared clock paths
# as hold skew. with one gate a rank, the two trees part next to the root, and
# the copies took 4,000 hold buffers. the gated flops of each clock are split
# into small regions, and each region gets a clock buffer of its own. under
# it, every gate with flops in the region gets a clone for them, placed
# beside them and strong enough to drive them without a tree. flops of
# adjacent ranks in one region then part only below the region's buffer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# halves along the longer side of the bounding box until each part is small
# enough; members are {iterm x y gate}
proc split_region {members limit} {
  if {[llength $members] <= $limit} {
    return [list $members]
  }
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $members]
  set half [expr {[llength $sorted] / 2}]
  concat [split_region [lrange $sorted 0 $half-1] $limit] [split_region [lrange $sorted $half end] $limit]
}

proc mean {values} {
  expr {round([tcl::mathop::+ {*}$values] / double([llength $values]))}
}

proc place_at {inst members} {
  $inst setLocation [mean [lmap member $members {lindex $member 1}]] [mean [lmap member $members {lindex $member 2}]]
  $inst setPlacementStatus PLACED
}

# gated flops by the net that clocks their gate
# a gate that clocks other gates, such as the pipeline gate above the rank
# gates, stays as it is
proc is_gate {inst} {
  string match $::clock_gate_pattern [[$inst getMaster] getName]
}

set gates {}
set by_clock [dict create]
foreach inst [$block getInsts] {
  if {![is_gate $inst]} continue
  set loads [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
  if {[lsearch -exact [lmap iterm $loads {is_gate [$iterm getInst]}] 1] >= 0} continue
  lappend gates $inst
  set clock [[$inst findITerm CLK] getNet]
  foreach iterm $loads {
    dict lappend by_clock $clock [list $iterm {*}[centre [$iterm getInst]] $inst]
  }
}

# copy chains
# a gated flop whose data pin is reached from another gated flop's output
# through buffers and inverters alone holds a copy of it. flops so linked
# form a chain, such as one bit of the window through its ranks, and a chain
# goes into one region whole. a link longer than the reach is left out, so
# that a region stays compact where the data crosses the die
set parent [dict create]

proc chain_root {inst} {
  global parent
  while {[dict exists $parent $inst]} {
    set inst [dict get $parent $inst]
  }
  return $inst
}

proc copy_source {flop} {
  set net [[$flop findITerm D] getNet]
  for {set step 0} {$step < 8 && $net ne "NULL"} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[[$driver getMaster] isSequential]} {
      return $driver
    }
    set inputs [lmap iterm [$driver getITerms] {
      if {![$iterm isInputSignal]} continue
      set iterm
    }]
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

set gated [dict create]
dict for {clock members} $by_clock {
  foreach member $members {
    dict set gated [[lindex $member 0] getInst] $clock
  }
}
set links 0
dict for {flop clock} $gated {
  set source [copy_source $flop]
  if {$source eq "" || ![dict exists $gated $source] || [dict get $gated $source] ne $clock} continue
  lassign [centre $flop] x y
  lassign [centre $source] source_x source_y
  if {abs($x - $source_x) + abs($y - $source_y) > $copy_link_reach * $dbu} continue
  set a [chain_root $flop]
  set b [chain_root $source]
  if {$a ne $b} {
    dict set parent $a $b
    incr links
  }
}

# regions
# chains are halved by their centres along the longer side until a part
# holds few enough flops; a chain longer than that is split by place
proc split_chains {chains limit} {
  set total [tcl::mathop::+ {*}[lmap chain $chains {llength [lindex $chain 2]}]]
  if {$total <= $limit} {
    return [list [concat {*}[lmap chain $chains {lindex $chain 2}]]]
  }
  if {[llength $chains] == 1} {
    return [split_region [lindex $chains 0 2] $limit]
  }
  set xs [lmap chain $chains {lindex $chain 0}]
  set ys [lmap chain $chains {lindex $chain 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $chains]
  set count 0
  set half 0
  foreach chain $sorted {
    incr count [llength [lindex $chain 2]]
    incr half
    if {2 * $count >= $total} break
  }
  if {$half == [llength $sorted]} {
    incr half -1
  }
  concat [split_chains [lrange $sorted 0 $half-1] $limit] [split_chains [lrange $sorted $half end] $limit]
}

set db [ord::get_db]
set clone_master [$db findMaster [lindex $gate_clone_masters 0]]
set buffer_master [$db findMaster $region_clock_buffer]
set used [dict create]
set region_count 0
set clone_count 0
if {!$gate_region_limit} {
  set by_clock {}
}
set regions {}
dict for {clock members} $by_clock {
  set by_chain [dict create]
  foreach member $members {
    dict lappend by_chain [chain_root [[lindex $member 0] getInst]] $member
  }
  set chains [lmap group [dict values $by_chain] {
    list [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 1}]] / double([llength $group])}] \
      [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 2}]] / double([llength $group])}] $group
  }]
  foreach region [split_chains $chains $gate_region_limit] {
    lappend regions [list $clock $region]
  }
}
foreach entry $regions {
  lassign $entry clock region
  incr region_count
  set name clock_region_$region_count
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set region_net [odb::dbNet_create $block ${name}_clock]
  $region_net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $clock
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $region_net
    }
  }
  place_at $buffer $region

  set by_gate [dict create]
  foreach member $region {
    dict lappend by_gate [lindex $member 3] $member
  }
  dict for {gate group} $by_gate {
    foreach part [split_region $group $gate_clone_limit] {
      if {![dict exists $used $gate]} {
        dict set used $gate 1
        set clone $gate
        if {$clone_master ne ""} {
          $clone swapMaster $clone_master
        }
      } else {
        set number [dict get $used $gate]
        dict incr used $gate
        set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$number"]
        [$clone findITerm ENA] connect [[$gate findITerm ENA] getNet]
        [$clone findITerm SE] connect [[$gate findITerm SE] getNet]
        set net [odb::dbNet_create $block "[[[$gate findITerm GCLK] getNet] getName]_$number"]
        $net setSigType CLOCK
        [$clone findITerm GCLK] connect $net
        foreach member $part {
          set iterm [lindex $member 0]
          $iterm disconnect
          $iterm connect $net
        }
        incr clone_count
      }
      [$clone findITerm CLK] disconnect
      [$clone findITerm CLK] connect $region_net
      place_at $clone $part
    }
  }
}

set report [open $stage_dir/clones.txt w]
puts $report [format "%-64s %6s" gate clones]
foreach gate $gates {
  puts $report [format "%-64s %6d" [$gate getName] [expr {[dict exists $used $gate] ? [dict get $used $gate] : 1}]]
}
close $report
puts "clock_gates: $links copy links, [llength $gates] gates, $region_count regions of at most $gate_region_limit flops, $clone_count clones of at most $gate_clone_limit flops"

# spare flops onto clones
# each spare flop takes the nearest clone of its tile of the trunk, before
# the trunk's sizing sees the loads, so that a later register can take a
# gated clock by metal alone
if {[llength $spare_cells]} {
  set core [$block getCoreArea]
  lassign $trunk_tiles columns rows
  proc tile_of {x y} {
    global core columns rows
    list [expr {min($columns - 1, ($x - [$core xMin]) * $columns / [$core dx])}] \
      [expr {min($rows - 1, ($y - [$core yMin]) * $rows / [$core dy])}]
  }
  # the clock port behind a net, through gates and buffers
  proc root_port {net} {
    while {[llength [$net getBTerms]] == 0} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        return ""
      }
      set inputs [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      set net [expr {[is_gate $driver] ? [[$driver findITerm CLK] getNet] : [[lindex $inputs 0] getNet]}]
    }
    [lindex [$net getBTerms] 0] getName
  }

  set clones_by_tile [dict create]
  foreach inst [$block getInsts] {
    if {![is_gate $inst]} continue
    set clock [[$inst findITerm CLK] getNet]
    if {![string match clock_region_* [$clock getName]] || [root_port $clock] ne $spare_clock} continue
    dict lappend clones_by_tile [tile_of {*}[centre $inst]] $inst
  }
  set report [open $stage_dir/spare_clocks.txt w]
  set spare_flops 0
  set farthest 0.0
  foreach inst [$block getInsts] {
    if {![string match $spare_pattern [$inst getName]] || ![[$inst getMaster] isSequential]} continue
    lassign [centre $inst] x y
    set tile [tile_of $x $y]
    if {![dict exists $clones_by_tile $tile]} {
      error "clock_gates: no gate clone in tile $tile for [$inst getName]"
    }
    set best ""
    foreach clone [dict get $clones_by_tile $tile] {
      lassign [centre $clone] clone_x clone_y
      set distance [expr {(abs($clone_x - $x) + abs($clone_y - $y)) / double($dbu)}]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $clone $distance]
      }
    }
    lassign $best clone distance
    set pin [$inst findITerm $spare_clock_pin]
    $pin disconnect
    $pin connect [[$clone findITerm GCLK] getNet]
    puts $report [format "%s %s %s %.1f" [$inst getName] [$clone getName] [[[$clone findITerm GCLK] getNet] getName] $distance]
    incr spare_flops
    set farthest [expr {max($farthest, $distance)}]
  }
  close $report
  puts [format "clock_gates: %d spare flops on the nearest clone of their tile, at most %.1f um away" $spare_flops $farthest]
}

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
layout_figures $stage_dir/figures.txt

write_db $stage_dir/clock_gates.odb
write_def $stage_dir/clock_gates.def
