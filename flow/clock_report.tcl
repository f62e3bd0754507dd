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
# rising-edge flops only; clock gates and macros are no sinks of the tree
foreach clock {clk_core clk_reg} {
  dict set sinks $clock [lmap pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {$master in $macro_masters || [string match ICG* $master]} continue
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
# which sign-off holds under its clock slew limit at the typical corner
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
    foreach pin [dict get $sinks $clock] {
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
close $report
