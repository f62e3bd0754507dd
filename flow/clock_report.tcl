source flow/settings.tcl
source flow/settings_route.tcl
set stage [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "final"}]
set stage_dir $build_dir/$stage

define_corners {*}$view_corners
foreach corner $view_corners {
  foreach lib [concat [corner_libs $corner] $macro_libs] {
    read_liberty -corner $corner $lib
  }
}
read_db $stage_dir/$stage.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# wires
# routed stages are extracted, the tree stage is estimated from placement
if {$stage eq "cts"} {
  estimate_parasitics -placement
} else {
  extract_parasitics -ext_model_file $rc_rules
  write_spef $stage_dir/clock_report.spef
  read_spef $stage_dir/clock_report.spef
}

# mid arrival of a rising clock edge at a pin, between early and late
proc clock_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

# registers of each clock
# rising-edge flops only; clock gates and macros are no sinks of the tree.
# spare flops are kept apart, out of the insertion delay and spread figures
set spare_sinks [dict create clk_core {} clk_reg {}]
foreach clock {clk_core clk_reg} {
  dict set sinks $clock [lmap pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {$master in $macro_masters || [string match ICG* $master]} continue
    if {[string match $spare_pattern [get_full_name $cell]]} {
      dict lappend spare_sinks $clock $pin
      continue
    }
    set pin
  }]
}

# port registers
# the registers that a port's path starts or ends at
set port_cells {}
foreach pin [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] \
  [get_fanin -to [all_outputs] -startpoints_only -flat]] {
  dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
}

set report [open $stage_dir/clock_report.txt w]
puts $report [format "%-9s %-6s %9s %9s %9s %9s %9s %9s %11s %9s" clock corner registers \
  min_ps mean_ps max_ps skew_ps port_regs port_dev_ps window_ps]
foreach clock {clk_core clk_reg} {
  set period [get_property [get_clocks $clock] period]
  set window [expr {max(0.05 * $period, 30.0)}]
  foreach corner $view_corners {
    set arrivals {}
    set port_pins {}
    foreach pin [dict get $sinks $clock] {
      set arrival [clock_arrival $pin $clock $corner]
      if {$arrival eq ""} continue
      lappend arrivals $arrival
      if {[dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]]} {
        lappend port_pins $arrival
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    dict set register_means $clock $corner $mean
    set deviations [lmap arrival $port_pins {expr {abs($arrival - $mean)}}]
    set line [format "%-9s %-6s %9d %9.1f %9.1f %9.1f %9.1f %9d %11.1f %9.1f" $clock $corner \
      [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals] \
      [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] \
      [llength $port_pins] [tcl::mathfunc::max {*}$deviations] $window]
    puts $report $line
    puts "clock: $line"
  }
}

# clock pin slew
# the worst rising or falling slew at the flops' and the macros' clock pins,
# which sign-off holds under its clock slew limit at the typical corner. the
# spare flops' pins count here, since a later change clocks a register there
proc pin_slew {pin corner} {
  with_output_to_variable text [list report_slews -scene $corner $pin]
  set values [regexp -all -inline {[0-9]+\.[0-9]+} [lindex [split [string trim $text] \n] end]]
  if {![llength $values]} {
    error "clock report: no slew at [get_full_name $pin]"
  }
  tcl::mathfunc::max {*}$values
}
set macro_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*"] -filter "name == $macro_clock_pin"]
puts $report ""
puts $report [format "%-6s %14s %14s %14s" corner flop_slew_ps macro_slew_ps worst_macro]
foreach corner $view_corners {
  set flop_worst 0.0
  foreach clock {clk_core clk_reg} {
    foreach pin [concat [dict get $sinks $clock] [dict get $spare_sinks $clock]] {
      set flop_worst [expr {max($flop_worst, [pin_slew $pin $corner])}]
    }
  }
  set macro_worst 0.0
  set macro_name ""
  foreach pin $macro_pins {
    set slew [pin_slew $pin $corner]
    if {$slew > $macro_worst} {
      set macro_worst $slew
      set macro_name [get_full_name [get_cells -of_objects $pin]]
    }
  }
  set line [format "%-6s %14.1f %14.1f %14s" $corner $flop_worst $macro_worst $macro_name]
  puts $report $line
  puts "clock: $line"
}

# each macro's clock pin
puts $report ""
puts $report [format "%-44s %-6s %10s %8s" macro corner arrival_ps slew_ps]
foreach pin $macro_pins {
  foreach corner $view_corners {
    set line [format "%-44s %-6s %10.1f %8.1f" [get_full_name [get_cells -of_objects $pin]] $corner \
      [clock_arrival $pin clk_core $corner] [pin_slew $pin $corner]]
    puts $report $line
  }
}

# clock cells
# the tree is followed in the layout database: a clock gate from its CLK pin,
# any other cell only if it has one input and one output
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_input {inst} {
  global clock_gate_pattern
  set master [$inst getMaster]
  if {[string match $clock_gate_pattern [$master getName]]} {
    return [$inst findITerm CLK]
  }
  set inputs {}
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  if {[$master isSequential] || [llength $inputs] != 1 || $outputs != 1} {
    return NULL
  }
  lindex $inputs 0
}

# class of a clock cell by its name and master. builder buffers are split by
# whether a pipeline or free gate lies above them
proc clock_class {inst below} {
  global clock_gate_pattern
  set name [$inst getName]
  set gate [string match $clock_gate_pattern [[$inst getMaster] getName]]
  if {[string match clock_trunk_* $name]} {
    return trunk
  } elseif {[string match clock_tap_* $name]} {
    return tap
  } elseif {$gate && ([string match u_pipe_gate.* $name] || [string match *.u_pipe_held_gate.* $name])} {
    return "pipeline gate"
  } elseif {[string match clock_free_* $name]} {
    return "free gate"
  } elseif {[string match clock_region_* $name]} {
    return "region buffer"
  } elseif {$gate} {
    return "gate clone"
  } elseif {[regexp {_clock(_pin)?[0-9]*$} $name]} {
    # the buffer insertion adds a number to the given name
    return "sram buffer"
  } elseif {$below} {
    return "builder below gate"
  }
  return "builder above gate"
}
set class_order {"port wire" trunk tap "builder above gate" "pipeline gate" "free gate" \
  "builder below gate" "region buffer" "gate clone" "sram buffer"}

proc checked_arrival {pin clock corner} {
  set arrival [clock_arrival $pin $clock $corner]
  if {$arrival eq ""} {
    error "clock report: no rising $clock arrival at [get_full_name $pin] at $corner"
  }
  return $arrival
}

# clk_core paths
# cells from the port down to the driver of each net, with the class and the
# input arrival of each cell, so that every net and pin is asked once
set core_net [[$block findBTerm clk_core] getNet]
set net_paths [dict create $core_net {}]
set gated_nets [dict create $core_net 0]
set cell_classes [dict create]
set input_arrivals [dict create]

proc net_path {net} {
  global net_paths gated_nets cell_classes input_arrivals
  set start $net
  set walked {}
  while {![dict exists $net_paths $net]} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      error "clock report: [$net getName] has no driver and is not the clk_core port"
    }
    set inst [$driver getInst]
    set input [clock_input $inst]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      error "clock report: no clock path through [$inst getName] ([[$inst getMaster] getName])"
    }
    if {[llength $walked] > 200} {
      error "clock report: the path to [$start getName] never reaches the clk_core port"
    }
    lappend walked $net $inst
    dict set input_arrivals $inst [checked_arrival [sta::db_to_sta_pin $input] clk_core SS]
    set net [$input getNet]
  }
  set path [dict get $net_paths $net]
  set below [dict get $gated_nets $net]
  foreach {inst net} [lreverse $walked] {
    set class [clock_class $inst $below]
    if {$class in {"pipeline gate" "free gate"}} {
      set below 1
    }
    dict set cell_classes $inst $class
    lappend path $inst
    dict set net_paths $net $path
    dict set gated_nets $net $below
  }
  dict get $net_paths $start
}

proc class_delay {breakdown class} {
  expr {[dict exists $breakdown $class] ? [dict get $breakdown $class] : 0.0}
}

# stage delays of each register
# each cell takes the time from its input to the next cell's input, so its
# own delay and the wire after it
set port_arrival [checked_arrival [get_ports clk_core] clk_core SS]
set register_pins {}
set register_arrivals {}
set breakdowns {}
set class_delays [dict create]
set class_cells [dict create]
foreach pin [dict get $sinks clk_core] {
  set class "port wire"
  set from $port_arrival
  set breakdown [dict create]
  foreach inst [net_path [[sta::sta_to_db_pin $pin] getNet]] {
    set to [dict get $input_arrivals $inst]
    dict set breakdown $class [expr {[class_delay $breakdown $class] + $to - $from}]
    set class [dict get $cell_classes $inst]
    dict set class_cells $class $inst 1
    set from $to
  }
  set arrival [checked_arrival $pin clk_core SS]
  dict set breakdown $class [expr {[class_delay $breakdown $class] + $arrival - $from}]
  dict for {class delay} $breakdown {
    dict lappend class_delays $class $delay
  }
  lappend register_pins $pin
  lappend register_arrivals $arrival
  lappend breakdowns $breakdown
}
set classes_met [lmap class $class_order {
  if {![dict exists $class_delays $class]} continue
  set class
}]

puts $report ""
puts $report [format "%-18s %7s %9s %9s %9s %9s" class cells registers min_ps mean_ps max_ps]
foreach class $classes_met {
  set delays [dict get $class_delays $class]
  set cells [expr {$class eq "port wire" ? "-" : [dict size [dict get $class_cells $class]]}]
  set line [format "%-18s %7s %9d %9.1f %9.1f %9.1f" $class $cells [llength $delays] \
    [tcl::mathfunc::min {*}$delays] [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}] \
    [tcl::mathfunc::max {*}$delays]]
  puts $report $line
  puts "clock: $line"
}

# earliest and latest register
set order [lsort -real -indices $register_arrivals]
set earliest [lindex $order 0]
set latest [lindex $order end]
puts $report ""
puts $report [format "%-18s %11s %11s %13s" class earliest_ps latest_ps difference_ps]
foreach class $classes_met {
  set values [lmap index [list $earliest $latest] {class_delay [lindex $breakdowns $index] $class}]
  puts $report [format "%-18s %11.1f %11.1f %13.1f" $class {*}$values \
    [expr {[lindex $values 1] - [lindex $values 0]}]]
}
puts $report [format "%-18s %11.1f %11.1f %13.1f" arrival [lindex $register_arrivals $earliest] \
  [lindex $register_arrivals $latest] \
  [expr {[lindex $register_arrivals $latest] - [lindex $register_arrivals $earliest]}]]
puts $report [format "%-18s %s" "earliest register" [get_full_name [lindex $register_pins $earliest]]]
puts $report [format "%-18s %s" "latest register" [get_full_name [lindex $register_pins $latest]]]

# spread by class
# the standard deviation of each class's delay over the registers that pass
# it, beside that of the arrival
proc deviation {values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  expr {sqrt([tcl::mathop::+ {*}[lmap value $values {expr {($value - $mean) ** 2}}]] / [llength $values])}
}
puts $report ""
puts $report [format "%-18s %9s %9s" class registers sigma_ps]
foreach class $classes_met {
  set delays [dict get $class_delays $class]
  puts $report [format "%-18s %9d %9.1f" $class [llength $delays] [deviation $delays]]
}
puts $report [format "%-18s %9d %9.1f" arrival [llength $register_arrivals] [deviation $register_arrivals]]

# clock cells of the whole design, walked down from each clock's port
set cell_counts [dict create]
foreach clock {clk_core clk_reg} {
  set port [get_full_name [get_property [get_clocks $clock] sources]]
  set nets [list [[$block findBTerm $port] getNet] 0]
  while {[llength $nets]} {
    set nets [lassign $nets net below]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[clock_input $inst] ne $iterm} continue
      set class [clock_class $inst $below]
      dict incr cell_counts "$class,$clock"
      set output [output_of $inst]
      if {[$output getNet] ne "NULL"} {
        lappend nets [$output getNet] [expr {$below || $class in {"pipeline gate" "free gate"}}]
      }
    }
  }
}
puts $report ""
puts $report [format "%-18s %9s %9s %9s" class clk_core clk_reg total]
foreach class [lrange $class_order 1 end] {
  set counts [lmap clock {clk_core clk_reg} {
    expr {[dict exists $cell_counts "$class,$clock"] ? [dict get $cell_counts "$class,$clock"] : 0}
  }]
  puts $report [format "%-18s %9d %9d %9d" $class {*}$counts [tcl::mathop::+ {*}$counts]]
}

# spare flops
# each one's clock followed up to the gate clone above it
set spare_flops [lmap inst [$block getInsts] {
  if {![string match $spare_pattern [$inst getName]] || ![[$inst getMaster] isSequential]} continue
  set inst
}]
if {[llength $spare_flops] || [llength $spare_cells]} {
  set spare_clones [dict create]
  set ungated 0
  foreach inst $spare_flops {
    set net [[$inst findITerm $spare_clock_pin] getNet]
    set clone ""
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
      set driver [driver_of $net]
      if {$driver eq "NULL"} break
      set source [$driver getInst]
      if {[string match $clock_gate_pattern [[$source getMaster] getName]]} {
        set clone $source
        break
      }
      set input [clock_input $source]
      if {$input eq "NULL"} break
      set net [$input getNet]
    }
    if {$clone eq ""} {
      incr ungated
    } else {
      dict set spare_clones $clone 1
    }
  }
  set line [format "spare flops: %d, %d on clk_core and %d on clk_reg, under %d gate clones, %d under no gate,\
    left out of the register figures" \
    [llength $spare_flops] [llength [dict get $spare_sinks clk_core]] [llength [dict get $spare_sinks clk_reg]] \
    [dict size $spare_clones] $ungated]
  puts $report ""
  puts $report $line
  puts "clock: $line"
}

# taps
set taps [lsort -dictionary [lmap inst [$block getInsts] {
  if {![string match clock_tap_* [$inst getName]]} continue
  $inst getName
}]]
puts $report ""
if {![llength $taps]} {
  puts $report "no clock taps (clock_tap_*)"
} else {
  puts $report [format "%-24s %8s %8s %9s %9s %9s" tap x_um y_um {*}[lmap corner $view_corners {string cat $corner _ps}]]
  set tap_arrivals [dict create]
  foreach name $taps {
    set inst [$block findInst $name]
    set output [output_of $inst]
    if {$output eq "NULL"} {
      error "clock report: tap $name has no output"
    }
    set arrivals [lmap corner $view_corners {
      checked_arrival [sta::db_to_sta_pin $output] clk_core $corner
    }]
    foreach corner $view_corners arrival $arrivals {
      dict lappend tap_arrivals $corner $arrival
    }
    lassign [$inst getLocation] x y
    puts $report [format "%-24s %8.1f %8.1f %9.1f %9.1f %9.1f" $name \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] {*}$arrivals]
  }
  puts $report ""
  puts $report [format "%-6s %9s %9s %9s" corner min_ps max_ps spread_ps]
  foreach corner $view_corners {
    set arrivals [dict get $tap_arrivals $corner]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    puts $report [format "%-6s %9.1f %9.1f %9.1f" $corner $low $high [expr {$high - $low}]]
  }
}

# macro leads
# the clk_core registers' mean arrival less the macro's clock pin arrival
puts $report ""
puts $report [format "%-44s %-6s %10s %8s" macro corner arrival_ps lead_ps]
foreach pin $macro_pins {
  foreach corner $view_corners {
    set arrival [checked_arrival $pin clk_core $corner]
    puts $report [format "%-44s %-6s %10.1f %8.1f" [get_full_name [get_cells -of_objects $pin]] $corner \
      $arrival [expr {[dict get $register_means clk_core $corner] - $arrival}]]
  }
}

# pipeline gate enables, setup at SS
set pipeline_gates [lsort -dictionary [lmap inst [$block getInsts] {
  if {![string match u_pipe_gate.* [$inst getName]] && ![string match *.u_pipe_held_gate.* [$inst getName]]} continue
  if {![string match $clock_gate_pattern [[$inst getMaster] getName]]} continue
  $inst getName
}]]
if {![llength $pipeline_gates]} {
  error "clock report: no pipeline gate (u_pipe_gate.* or *.u_pipe_held_gate.*)"
}
puts $report ""
puts $report [format "%-32s %8s %8s %9s" gate x_um y_um slack_ps]
set worst ""
foreach name $pipeline_gates {
  with_output_to_variable text [list report_checks -to [get_pins $name/ENA] -path_delay max -scenes SS -digits 3]
  if {![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
    error "clock report: no setup slack at $name/ENA"
  }
  lassign [[$block findInst $name] getLocation] x y
  puts $report [format "%-32s %8.1f %8.1f %9.1f" $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $slack]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
}
puts $report [format "%-32s %8s %8s %9.1f" worst "" "" $worst]
close $report
