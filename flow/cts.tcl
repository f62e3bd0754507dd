source flow/settings.tcl
source flow/settings_route.tcl
source flow/figures.tcl
set stage_dir $build_dir/cts
file mkdir $stage_dir

# slow corner for setup, fast corner for hold
define_corners SS FF
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -corner SS $lib
}
foreach lib [concat $fast_libs $macro_libs] {
  read_liberty -corner FF $lib
}
read_db $build_dir/clock_gates/clock_gates.odb
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
unset_dont_use $hold_cells
set_thread_count $other_threads
set_routing_layers -signal $signal_layers -clock $clock_layers

# port buffers
buffer_ports -inputs -buffer_cell $input_buffer
buffer_ports -outputs -buffer_cell $output_buffer
detailed_placement

# clock trees
# the macros leave the tree while it is built, since the builder would put
# them on a short branch of their own and clock them far ahead of the flops
set block [ord::get_db_block]
set macro_clock_ports {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm $macro_clock_pin]
  set port [lindex [[$pin getNet] getBTerms] 0]
  if {$port eq ""} {
    error "cts: [$inst getName] $macro_clock_pin is not on a clock port"
  }
  dict set macro_clock_ports $inst [$port getName]
  $pin disconnect
}

# the region buffers and gate clones stay as the gate stage placed them.
# the tree below a gate that clocks the regions, the pipeline gate, is built
# first, and then the tree from each clock port, which thus balances the
# time behind that gate against its other sinks
set port_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend port_nets [[[$block findBTerm [get_full_name $source]] getNet] getName]
  }
}
set gate_nets {}
foreach inst [$block getInsts] {
  if {![string match $clock_gate_pattern [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match clock_region_* [[$iterm getInst] getName]]} {
      lappend gate_nets [$net getName]
      break
    }
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set cts_args [list -buf_list $clock_buffers]
run_hook cts_options
if {$clock_trunk} {
  source flow/clock_trunk.tcl
} elseif {!$gate_region_limit} {
  clock_tree_synthesis {*}$cts_args -root_buf $clock_root_buffer
} else {
  if {[llength $gate_nets]} {
    clock_tree_synthesis {*}$cts_args -root_buf $clock_root_buffer -clk_nets $gate_nets
  }
  clock_tree_synthesis {*}$cts_args -root_buf $clock_root_buffer -clk_nets $port_nets
}

# free clock nets
# nets reached from a clock port through tree buffers alone, never through a
# clock gate or a region's buffer, whose nets hold only gates
proc free_clock_nets {block port} {
  set nets {}
  set queue [list [[$block findBTerm $port] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
      if {[string match clock_region_* [$inst getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $nets
}

# port delays after the tree
# the constraints place every port delay at the mean clock arrival, which
# exists only now
set ::clock_tree_built 1
source $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# clone sizes by slew
# a clone whose flops lie far apart drives a long net. in release 1.1 the
# clock pins of one such clone in the parser came within 5% of sign-off's
# slew limit at the typical corner, while the placement estimate at the slow
# corner read 96 ps there. a clone with a clock pin over the aim takes the
# next stronger gate, and is looked at again
set clone_masters [lmap name $gate_clone_masters {[ord::get_db] findMaster $name}]
for {set step 1} {$step < [llength $clone_masters]} {incr step} {
  set weaker [lindex $gate_clone_masters $step-1]
  set resized {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $weaker} continue
    set worst 0.0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [[lindex [$pin vertices] 0] slew rise max])}]
    }
    if {$worst > $clone_slew_aim * 1e-12} {
      $inst swapMaster [lindex $clone_masters $step]
      lappend resized [format "%s %.1f" [$inst getName] [expr {$worst * 1e12}]]
    }
  }
  puts "cts: [llength $resized] $weaker clones over $clone_slew_aim ps at the slow corner take [lindex $gate_clone_masters $step]"
  foreach line $resized {
    puts "cts:   $line ps"
  }
  estimate_parasitics -placement
}

# mid arrival of a rising clock edge at a pin, slow corner
proc clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene SS -digits 3 $pin]
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

# sink of a free net within reach of a point whose arrival, with the wire
# delay to the point, comes nearest the aim
set dbu [$block getDbUnitsPerMicron]
foreach port [lsort -unique [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]] {
  dict set feed_nets $port [free_clock_nets $block $port]
}
# on a trunk the macros hang on the taps' input nets, whose arrival gives
# the lead with a feed of two buffers
if {$clock_trunk} {
  dict set feed_nets $trunk_clock $tap_inputs
}

proc choose_feed {port pin_x pin_y aim reach} {
  global dbu feed_nets macro_wire_delay
  set best ""
  foreach net [dict get $feed_nets $port] {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
      if {$distance > $reach} continue
      set arrival [clock_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
      if {$arrival eq ""} continue
      set cost [expr {abs($arrival + $macro_wire_delay * $distance - $aim)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $net $x $y]
      }
    }
  }
  if {$best eq ""} {
    error "cts: no free clock net of $port within $reach um of ($pin_x, $pin_y)"
  }
  lrange $best 1 end
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}

# macros onto the register tree
# each macro gets a clock buffer of its own, fed from the sink of a free net
# near it whose arrival brings the macro in a little ahead of the flops' mean.
# the lead covers most of the 50 ps of hold that every macro input asks for,
# and the read paths out of the macros gain it too. the buffer stands beside
# that sink, so the tree itself carries no long stub
foreach port [lsort -unique [dict values $macro_clock_ports]] {
  dict set target $port [expr {[mean_clock_arrival $port SS] - $macro_clock_lead}]
}

proc macro_feed {inst port correction} {
  global macro_clock_pin target macro_buffer_delay macro_clock_reach
  set box [[$inst findITerm $macro_clock_pin] getBBox]
  set aim [expr {[dict get $target $port] - $macro_buffer_delay - $correction}]
  choose_feed $port [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
    $aim $macro_clock_reach
}

foreach {inst port} $macro_clock_ports {
  dict set corrections $inst 0.0
  dict set macro_feeds $inst [macro_feed $inst $port 0.0]
}
foreach {inst feed} $macro_feeds {
  lassign $feed net x y
  set pin [$inst findITerm $macro_clock_pin]
  $pin connect $net
  set name [string map {. _ \\ {} [ _ ] _} [$inst getName]]_clock
  insert_buffer -buffer_cell $macro_clock_buffer -load_pins [get_pins [$inst getName]/$macro_clock_pin] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name $name -net_name $name
  # a second buffer at the macro's clock pin leaves the long wire to the
  # first one and gives the pin a short net
  if {$macro_pin_buffer ne ""} {
    set box [$pin getBBox]
    set pin_x [expr {[$box xMin] / double($dbu) - $macro_pin_buffer_offset}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell $macro_pin_buffer -load_pins [get_pins [$inst getName]/$macro_clock_pin] \
      -location [list $pin_x $pin_y] -buffer_name ${name}_pin -net_name ${name}_pin
  }
}

# the buffer that a macro's feed drives
proc feed_buffer {pin} {
  global macro_pin_buffer
  set buffer [[driver_of [$pin getNet]] getInst]
  if {$macro_pin_buffer ne ""} {
    set buffer [[driver_of [[input_of $buffer] getNet]] getInst]
  }
  return $buffer
}

# macros off their aim choose again
# a macro that misses its aim by the tolerance adds the miss to its own
# estimate and chooses again, and its buffer moves beside the new sink. an
# input moved up the tree with its buffer left behind would hang a long stub
# on a net that feeds thousands of flops and make them late
for {set round 0} {$round < $macro_clock_rounds} {incr round} {
  estimate_parasitics -placement
  set moved 0
  foreach {inst port} $macro_clock_ports {
    set pin [$inst findITerm $macro_clock_pin]
    set miss [expr {[clock_arrival [get_pins [$inst getName]/$macro_clock_pin]] - [dict get $target $port]}]
    if {abs($miss) < $macro_clock_tolerance} continue
    dict set corrections $inst [expr {[dict get $corrections $inst] + $miss}]
    set feed [macro_feed $inst $port [dict get $corrections $inst]]
    lassign $feed net x y
    set buffer [feed_buffer $pin]
    set input [input_of $buffer]
    $input disconnect
    $input connect $net
    $buffer setLocation $x $y
    dict set macro_feeds $inst $feed
    incr moved
  }
  if {!$moved} break
}
estimate_parasitics -placement
foreach {inst port} $macro_clock_ports {
  puts [format "cts: %s from %s at %.1f ps, target %.1f ps" [$inst getName] \
    [[lindex [dict get $macro_feeds $inst] 0] getName] \
    [clock_arrival [get_pins [$inst getName]/$macro_clock_pin]] [dict get $target $port]]
}

# scan order by clock region
# a link between flops under different clock gates sees the 5% variation on
# both unshared tree paths as hold skew, and such links took about half of
# all hold buffers. the gates of one clock region share its buffer, so each
# chain visits its regions whole, and in each region one gate's flops after
# another. it keeps its flops and both of its ends at the north edge, and
# visits the regions as the stitch visited its flops: down the west half of
# its strip and back up the east half
set chains {}
set chain_file [open $build_dir/scan/chains.txt]
foreach line [split [read $chain_file] \n] {
  if {[regexp {^chain } $line]} {
    lappend chains [list $line {}]
  } elseif {[string trim $line] ne ""} {
    set inst [$block findInst [string trim $line]]
    if {$inst eq "NULL"} {
      error "cts: chain member [string trim $line] not found"
    }
    lset chains end 1 [concat [lindex $chains end 1] [list $inst]]
  }
}
close $chain_file

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# the net above a leaf's clock gate, or the leaf itself where no gate drives it
proc clock_region {leaf} {
  set driver [driver_of $leaf]
  if {$driver eq "" || ![string match $::clock_gate_pattern [[[$driver getInst] getMaster] getName]]} {
    return $leaf
  }
  [[$driver getInst] findITerm CLK] getNet
}

set report [open $stage_dir/chains.txt w]
set cross_before 0
set cross_after 0
foreach chain $chains {
  lassign $chain header members
  set middle [lrange $members 1 end-1]
  set split [mean [lmap inst $middle {lindex [centre $inst] 0}]]
  set regions [dict create]
  foreach inst $middle {
    set leaf [[$inst findITerm CLK] getNet]
    dict lappend regions [[clock_region $leaf] getName] [list $inst {*}[centre $inst] [$leaf getName]]
  }
  set west {}
  set east {}
  dict for {region group} $regions {
    set x [mean [lmap member $group {lindex $member 1}]]
    set y [mean [lmap member $group {lindex $member 2}]]
    if {$x < $split} {
      set sorted [lsort -index 3 [lsort -integer -decreasing -index 2 $group]]
      lappend west [list $y [lmap member $sorted {lindex $member 0}]]
    } else {
      set sorted [lsort -index 3 [lsort -integer -index 2 $group]]
      lappend east [list $y [lmap member $sorted {lindex $member 0}]]
    }
  }
  set order [list [lindex $members 0]]
  foreach group [concat [lsort -real -decreasing -index 0 $west] [lsort -real -index 0 $east]] {
    lappend order {*}[lindex $group 1]
  }
  lappend order [lindex $members end]
  for {set position 1} {$position < [llength $order]} {incr position} {
    set previous [clock_region [[[lindex $members $position-1] findITerm CLK] getNet]]
    set current [clock_region [[[lindex $members $position] findITerm CLK] getNet]]
    incr cross_before [expr {$previous ne $current}]
    set previous_inst [lindex $order $position-1]
    set inst [lindex $order $position]
    set previous [clock_region [[$previous_inst findITerm CLK] getNet]]
    set current [clock_region [[$inst findITerm CLK] getNet]]
    incr cross_after [expr {$previous ne $current}]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect [[$previous_inst findITerm QN] getNet]
  }
  puts $report $header
  foreach inst $order {
    puts $report "  [$inst getName]"
  }
}
close $report
puts "cts: scan links across clock regions, $cross_before before and $cross_after after ordering by region"

# timing repair at both corners
report_clock_skew > $stage_dir/skew_before_repair.rpt
# scan_en is held by case analysis in the constraints, which hides the slew
# of its tree from repair but not from sign-off; the hold is lifted for
# repair_design and put back as the functional mode has it
unset_case_analysis [get_ports $scan_en_port]
repair_design
set_case_analysis 0 [get_ports $scan_en_port]
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
report_clock_skew > $stage_dir/skew.rpt
report_clock_latency > $stage_dir/latency.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $stage_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $stage_dir/hold.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
layout_figures $stage_dir/figures.txt

write_db $stage_dir/cts.odb
write_def $stage_dir/cts.def
