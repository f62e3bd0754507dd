source flow/settings.tcl
set stage_dir $build_dir/scan
file mkdir $stage_dir

read_db $build_dir/place/place.odb
set block [ord::get_db_block]

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc inputs_of {inst} {
  lmap iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# clock of a flop: back from its clock pin through buffers, inverters and
# clock gates to a port
proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set source [$driver getInst]
    set clock_pin [$source findITerm CLK]
    if {$clock_pin ne "NULL"} {
      set net [$clock_pin getNet]
    } elseif {[llength [inputs_of $source]] == 1} {
      set net [[lindex [inputs_of $source] 0] getNet]
    } else {
      break
    }
  }
  return ""
}

# first stage of a two-flop synchronizer: a flop named stage1 whose output
# reaches the D pin of its stage2 neighbour directly or through one buffer
# or inverter
proc sync_first {inst} {
  global block
  set name [$inst getName]
  if {![regsub {stage1} $name stage2 partner_name]} {
    return 0
  }
  set partner [$block findInst $partner_name]
  if {$partner eq "NULL"} {
    return 0
  }
  set target [[$partner findITerm D] getNet]
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL" || $target eq "NULL"} {
    return 0
  }
  if {$net eq $target} {
    return 1
  }
  foreach iterm [$net getITerms] {
    set output [output_of [$iterm getInst]]
    if {[$iterm isInputSignal] && [llength [inputs_of [$iterm getInst]]] == 1
        && $output ne "NULL" && [$output getNet] eq $target} {
      return 1
    }
  }
  return 0
}

# a net left without loads loses its tie, buffer and inverter drivers, back to
# the last one that still drives something else
proc sweep {net} {
  set loads [llength [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]]
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    return
  }
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set inputs [inputs_of $inst]
    if {[llength $inputs] > 1} {
      return
    }
    set upstream [expr {[llength $inputs] == 1 ? [[lindex $inputs 0] getNet] : "NULL"}]
    odb::dbInst_destroy $inst
    if {$upstream ne "NULL"} {
      sweep $upstream
    }
  }
  odb::dbNet_destroy $net
}

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  global block
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $block [$inst getName]_scan]
  }
  return [$iterm getNet]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# flops by clock
set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match $spare_pattern [$inst getName]]} continue
  dict lappend flops [clock_of $inst] [list $inst {*}[centre $inst] [sync_first $inst]]
}
foreach clock [dict keys $flops] {
  if {![dict exists $scan_chains $clock]} {
    error "scan: [llength [dict get $flops $clock]] flops on clock '$clock', which has no chains"
  }
}

# chains
# each clock's flops are cut into strips of equal count from west to east; a
# chain runs down the west half of its strip and back up the east half, so
# both of its ends face the scan pins on the north edge
set chains {}
dict for {clock count} $scan_chains {
  set members [lsort -integer -index 1 [dict get $flops $clock]]
  set total [llength $members]
  for {set strip 0} {$strip < $count} {incr strip} {
    set part [lrange $members [expr {$strip * $total / $count}] [expr {($strip + 1) * $total / $count - 1}]]
    if {[llength $part] > $chain_limit} {
      error "scan: a $clock chain of [llength $part] flops, over the limit of $chain_limit"
    }
    set half [expr {[llength $part] / 2}]
    set order [concat [lsort -integer -decreasing -index 2 [lrange $part 0 $half-1]] \
      [lsort -integer -index 2 [lrange $part $half end]]]
    # no chain ends on the first stage of a synchronizer
    for {set last [expr {[llength $order] - 1}]} {$last > 0 && [lindex $order $last 3]} {incr last -1} {}
    if {$last < [llength $order] - 1} {
      set order [concat [lrange $order 0 $last-1] [lrange $order $last+1 end] [list [lindex $order $last]]]
    }
    if {[lindex $order end 3]} {
      error "scan: every flop of a $clock chain is a synchronizer's first stage"
    }
    lappend chains [list $clock [lmap member $order {lindex $member 0}]]
  }
}

# stitching
set tie_net [$block findNet scan_si_tie]
set report [open $stage_dir/chains.txt w]
set lengths [dict create]
set index 0
foreach chain $chains {
  lassign $chain clock members
  set previous [port_net "scan_in\[$index\]"]
  foreach inst $members {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [output_net $inst]
  }
  set out [$block findBTerm "scan_out\[$index\]"]
  set old [$out getNet]
  $out disconnect
  if {$old ne "NULL"} {
    sweep $old
  }
  $out connect $previous
  puts $report "chain $index clock $clock length [llength $members] in scan_in\[$index\] out scan_out\[$index\]"
  foreach inst $members {
    puts $report "  [$inst getName]"
  }
  dict lappend lengths $clock [llength $members]
  incr index
}
close $report
dict for {clock counts} $lengths {
  puts "scan: [llength $counts] chains on $clock of [tcl::mathfunc::min {*}$counts] to [tcl::mathfunc::max {*}$counts] flops"
}
sweep $tie_net

set unchained 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match $spare_pattern [$inst getName]]} continue
  set net [[$inst findITerm SI] getNet]
  if {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL" && [llength [$net getBTerms]] > 0} continue
    if {$driver ne "NULL" && [string match SDFH* [[[$driver getInst] getMaster] getName]]} continue
  }
  incr unchained
}
if {$unchained > 0} {
  error "scan: $unchained scan flops are on no chain"
}

write_db $stage_dir/scan.odb
write_def $stage_dir/scan.def
write_verilog $stage_dir/scan.v
