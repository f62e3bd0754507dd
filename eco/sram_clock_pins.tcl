source flow/settings.tcl
source flow/settings_route.tcl
source flow/figures.tcl
set level_dir $::env(LEVEL_BUILD_DIR)
set stage_dir $build_dir/final
file mkdir $stage_dir

define_corners SS FF
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -corner SS $lib
}
foreach lib [concat $fast_libs $macro_libs] {
  read_liberty -corner FF $lib
}
read_db $level_dir/final/final.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use
unset_dont_use $hold_cells
set_thread_count $route_threads
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
read_spef $level_dir/final/final.spef

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# mid arrival of a rising clock edge at a pin, and its worst slew
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "eco: no rising clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

proc pin_slew {pin corner} {
  with_output_to_variable text [list report_slews -scene $corner $pin]
  set values [regexp -all -inline {[0-9]+\.[0-9]+} [lindex [split [string trim $text] \n] end]]
  if {![llength $values]} {
    error "eco: no slew at [get_full_name $pin]"
  }
  tcl::mathfunc::max {*}$values
}

# worst slack of the paths from or to a macro
proc path_slack {direction inst delay corner} {
  with_output_to_variable text [list report_checks -$direction [get_cells [$inst getName]] \
    -path_delay $delay -scene $corner -format end]
  set values [regexp -all -inline -line {([-0-9.]+)\s+\((?:MET|VIOLATED)\)$} $text]
  if {![llength $values]} {
    error "eco: no $delay path $direction [$inst getName] at $corner"
  }
  tcl::mathfunc::min {*}[lmap {line value} $values {set value}]
}

# srams and their clock feeds
# every macro's clock pin is alone on the net of one buffer, which the tree
# stage put beside a sink of the free tree
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set net [[$inst findITerm $macro_clock_pin] getNet]
  if {$net eq "NULL" || [driver_of $net] eq "" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
    error "eco: [$inst getName] $macro_clock_pin is not alone on a buffer's net"
  }
  lappend macros $inst
}
if {[llength $macros] == 0} {
  error "eco: no macro in the design"
}

proc macro_pin {inst} {
  get_pins [$inst getName]/$::macro_clock_pin
}

# clock and paths of each macro: arrival and slew at its clock pin, setup of
# its read paths and of its inputs at SS, hold of its inputs at FF
proc macro_timing {inst} {
  set pin [macro_pin $inst]
  list [clock_arrival $pin SS] [pin_slew $pin SS] [path_slack from $inst max SS] \
    [path_slack to $inst max SS] [path_slack to $inst min FF]
}

foreach inst $macros {
  dict set before $inst [macro_timing $inst]
}

# places in the rows
# a new cell takes the nearest run of sites within reach of a point that
# holds nothing but fillers, which are removed; macros keep their halo, and
# blockages stay clear
set cell_boxes {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set filler [expr {[[$inst getMaster] getName] in $filler_masters}]
  set halo [expr {[[$inst getMaster] isBlock] ? int($macro_halo * $dbu) : 0}]
  lappend cell_boxes [list $inst $filler [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend cell_boxes [list "" 0 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set reach_x [expr {int(10.0 * $dbu)}]
set reach_y [expr {int(3.0 * $dbu)}]
set removed_fillers {}

proc take_place {inst point_x point_y} {
  global block cell_boxes reach_x reach_y removed_fillers
  set width [[$inst getMaster] getWidth]
  set best ""
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set row_y [expr {([$row_box yMin] + [$row_box yMax]) / 2}]
    if {abs($row_y - $point_y) > $reach_y} continue
    set low [expr {max([$row_box xMin], $point_x - $reach_x)}]
    set high [expr {min([$row_box xMax], $point_x + $reach_x)}]
    set taken {}
    foreach entry $cell_boxes {
      lassign $entry other filler x0 y0 x1 y1
      if {$filler || $other eq $inst} continue
      if {$y1 <= [$row_box yMin] || $y0 >= [$row_box yMax] || $x1 <= $low || $x0 >= $high} continue
      lappend taken [list $x0 $x1]
    }
    set site [[$row getSite] getWidth]
    set free_from $low
    foreach span [concat [lsort -integer -index 0 $taken] [list [list $high $high]]] {
      lassign $span x0 x1
      set first [expr {[$row_box xMin] + (($free_from - [$row_box xMin] + $site - 1) / $site) * $site}]
      set last [expr {[$row_box xMin] + (($x0 - $width - [$row_box xMin]) / $site) * $site}]
      if {$last >= $first} {
        set x [expr {[$row_box xMin] + (($point_x - $width / 2 - [$row_box xMin]) / $site) * $site}]
        set x [expr {min(max($x, $first), $last)}]
        set cost [expr {abs($x + $width / 2 - $point_x) + abs($row_y - $point_y)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $row $x]
        }
      }
      set free_from [expr {max($free_from, $x1)}]
    }
  }
  if {$best eq ""} {
    error "eco: no room for [$inst getName] near ([expr {$point_x / 1000.0}], [expr {$point_y / 1000.0}])"
  }
  lassign $best cost row x
  set row_box [$row getBBox]
  set kept {}
  foreach entry $cell_boxes {
    lassign $entry other filler x0 y0 x1 y1
    if {$filler && $y1 > [$row_box yMin] && $y0 < [$row_box yMax] && $x1 > $x && $x0 < $x + $width} {
      lappend removed_fillers [$other getName]
      odb::dbInst_destroy $other
      continue
    }
    if {$other eq $inst} continue
    lappend kept $entry
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $x [$row_box yMin]
  $inst setPlacementStatus PLACED
  lappend kept [list $inst 0 $x [$row_box yMin] [expr {$x + $width}] [$row_box yMax]]
  set cell_boxes $kept
}

# routing of an edit
# every cell but the new ones is locked while the placer checks them, and gets
# its own status back after. only the nets whose pins changed lose their wires
# and are routed again
proc route_edit {new_cells nets} {
  global block signal_layers route_end_iterations stage_dir
  set new_names [lmap inst $new_cells {$inst getName}]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getName] ni $new_names && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  foreach inst $new_cells {
    puts "eco: [$inst getName] [[$inst getMaster] getName] at [lmap value [$inst getLocation] {expr {$value / 1000.0}}]"
  }

  foreach net [lsort -unique $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $stage_dir/eco_drc.rpt -droute_end_iter $route_end_iterations \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
  puts "eco: nets routed again: [join [lmap net [lsort -unique $nets] {$net getName}]]"
}

# the edit
# a buffer just outside each macro's halo, level with its clock pin on the
# side that faces the logic, takes the pin's load off the long wire from the
# feed. the strongest buffer gives the macro its clock as early as before:
# weaker ones left the arrival later by up to 10 ps (x12) and 30 ps (x4)
set pin_buffer BUFx16f_ASAP7_75t_L
global_route -start_incremental
set added {}
set touched_nets {}
foreach inst $macros {
  set iterm [$inst findITerm $macro_clock_pin]
  lappend touched_nets [$iterm getNet]
  set pin_box [$iterm getBBox]
  set macro_box [$inst getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {$pin_y - [$macro_box yMin] > [$macro_box yMax] - $pin_y} {
    set y [expr {[$macro_box yMax] + int($macro_halo * $dbu)}]
  } else {
    set y [expr {[$macro_box yMin] - int($macro_halo * $dbu)}]
  }
  set name [string map {. _ \\ {} [ _ ] _} [$inst getName]]_clock_pin
  set buffer [insert_buffer -buffer_cell $pin_buffer -load_pins [macro_pin $inst] \
    -location [list [expr {[$pin_box xMin] / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name $name -net_name $name]
  set buffer [$block findInst [get_full_name $buffer]]
  take_place $buffer [$pin_box xMin] $y
  lappend added $buffer
  lappend touched_nets [$iterm getNet]
}
route_edit $added $touched_nets
extract_parasitics -ext_model_file $rc_rules
write_spef $stage_dir/eco.spef
read_spef $stage_dir/eco.spef

# hold repair where the edit broke it
# a macro clocked later than before can miss hold at its inputs at FF. each
# such input gets a delay cell of its own, named for the ECO
set hold_cell HB2xp67_ASAP7_75t_L
set repaired {}
set hold_nets {}
global_route -start_incremental
foreach inst $macros {
  if {[path_slack to $inst min FF] >= 0.0} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    with_output_to_variable text [list report_checks -to $pin -path_delay min -scene FF -format end]
    if {![regexp -line {([-0-9.]+)\s+\(VIOLATED\)$} $text]} continue
    lappend hold_nets [$iterm getNet]
    set box [$iterm getBBox]
    set name eco_hold_[string map {. _ \\ {} [ _ ] _} [$inst getName]]_[[$iterm getMTerm] getName]
    set buffer [insert_buffer -buffer_cell $hold_cell -load_pins $pin -buffer_name $name -net_name $name]
    set buffer [$block findInst [get_full_name $buffer]]
    take_place $buffer [$box xMin] [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend repaired $buffer
    lappend hold_nets [$iterm getNet]
  }
}
if {[llength $repaired]} {
  route_edit $repaired $hold_nets
  extract_parasitics -ext_model_file $rc_rules
  write_spef $stage_dir/eco.spef
  read_spef $stage_dir/eco.spef
} else {
  global_route -end_incremental
}
puts "eco: [llength $repaired] hold cells added[join [lmap inst $repaired {string cat " " [$inst getName]}] {}]"

# finishing
set antenna_violations [check_antennas -report_file $stage_dir/antenna.rpt]
puts "eco: $antenna_violations antenna violations"
if {$antenna_violations > 0} {
  error "eco: antenna violations, see $stage_dir/antenna.rpt"
}
run_hook eco/routed
filler_placement $filler_masters
global_connect
check_placement -verbose
puts "eco: [llength $added] clock buffers added: [join [lmap inst $added {$inst getName}]]"
puts "eco: [llength $removed_fillers] fillers removed: [join $removed_fillers]"

# clock and paths of each macro, before and after
set report [open $stage_dir/eco_macros.txt w]
puts $report [format "%-44s %-6s %10s %8s %10s %10s %10s" macro state arrival_ps slew_ps read_setup \
  input_setup input_hold]
foreach inst $macros {
  dict set after $inst [macro_timing $inst]
  foreach state {before after} {
    set line [format "%-44s %-6s %10.1f %8.1f %10.1f %10.1f %10.1f" [string map {\\ {}} [$inst getName]] $state \
      {*}[dict get [set $state] $inst]]
    puts $report $line
    puts "eco: $line"
  }
}
close $report

# final database
# written before any extraction of the filled design, which drops the
# router's patches
write_db $stage_dir/final.odb
write_def $stage_dir/final.def
write_verilog -remove_cells [concat $filler_masters $tap_master] $stage_dir/final.v

# timing on extracted wires
extract_parasitics -ext_model_file $rc_rules
write_spef $stage_dir/final.spef
read_spef $stage_dir/final.spef
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $stage_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $stage_dir/hold.rpt
foreach corner {SS FF} {
  report_check_types -scenes $corner -max_delay -min_delay > $stage_dir/slack_$corner.rpt
}
report_worst_slack -max
report_worst_slack -min
report_tns
layout_figures $stage_dir/figures.txt

# limits with scan_en free, as sign-off judges its tree's slew
unset_case_analysis [get_ports $scan_en_port]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/limits.rpt
set file [open $stage_dir/limits.rpt]
puts "eco: [regexp -all {VIOLATED} [read $file]] limit violations"
close $file
