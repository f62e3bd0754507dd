source flow/settings.tcl
source flow/settings_route.tcl
source flow/figures.tcl
set level_dir $::env(LEVEL_BUILD_DIR)
set stage_dir $build_dir/final

# DEF sections as dictionaries of their entries' text, by name
proc def_entries {path} {
  set file [open $path]
  set sections {}
  set section ""
  set name ""
  set text ""
  while {[gets $file line] >= 0} {
    if {$section eq ""} {
      if {[regexp {^(COMPONENTS|PINS|SPECIALNETS|NETS|BLOCKAGES) [0-9]+ ;} $line -> section]} {
        dict set sections $section {}
      } else {
        dict lappend sections header $line
      }
      continue
    }
    if {$line eq "END $section"} {
      set section ""
      continue
    }
    if {[regexp {^    - (\S+)} $line -> entry]} {
      # blockages have no names, so they go by their place in the list
      set name [expr {$section eq "BLOCKAGES" ? [dict size [dict get $sections $section]] : $entry}]
      set text $line
    } else {
      append text \n $line
    }
    if {[string index [string trimright $line] end] eq ";"} {
      if {[dict exists $sections $section $name]} {
        error "eco final: $name is twice in $section of $path"
      }
      dict set sections $section $name $text
    }
  }
  close $file
  return $sections
}

set tapped {}
set file [open $stage_dir/eco_tapped.txt]
while {[gets $file name] >= 0} {
  lappend tapped $name
}
close $file

set eco_nets {}
set file [open $stage_dir/eco_nets.txt]
while {[gets $file name] >= 0} {
  lappend eco_nets $name
}
close $file

# splice
# the changed nets' wiring from the routing session replaces their entries in
# the patched DEF, whose other lines stay as written
set level [def_entries $level_dir/final/final.def]
set routed [def_entries $stage_dir/eco_routed.def]
set edited [def_entries $stage_dir/eco_edit.def]
set in [open $stage_dir/eco_edit.def]
set out [open $stage_dir/final.def w]
set section ""
set skipping 0
set spliced 0
while {[gets $in line] >= 0} {
  if {[regexp {^(NETS) [0-9]+ ;} $line -> section]} {
    puts $out $line
    continue
  }
  if {$section eq "NETS" && $line eq "END NETS"} {
    set section ""
  }
  if {$section eq "NETS" && [regexp {^    - (\S+)} $line -> name]} {
    set skipping [expr {$name in $eco_nets}]
    if {$skipping} {
      set text [dict get $routed NETS $name]
      set edit_text [dict get $edited NETS $name]
      set connections [lindex [split $text +] 0]
      if {$name in $tapped} {
        # the level's wires and the branch from the driver, as one net
        set old_text [dict get $level NETS $name]
        set old_wires [string range $old_text [string first "+ ROUTED" $old_text] end]
        set branch [string range $text [string first "+ ROUTED" $text] end]
        if {[string first "+ ROUTED" $old_text] < 0 || [string first "+ ROUTED" $text] < 0} {
          error "eco final: $name has no wires in the level or no branch"
        }
        foreach pin [regexp -all -inline {\( \S+ \S+ \)} $connections] {
          if {[string first $pin $edit_text] < 0} {
            error "eco final: the branch of $name connects $pin, which the patched net has not"
          }
        }
        set text "[string trimright [string trimright [string trim $edit_text \n] {;}]]\n      [string trimright [string trimright $old_wires] {;}]\n      NEW [string range $branch 9 end]"
      } elseif {[string trim $connections] ne [string trim [lindex [split $edit_text +] 0]]} {
        error "eco final: $name connects other pins in the routing session"
      }
      puts $out $text
      incr spliced
    }
  }
  if {!$skipping} {
    puts $out $line
  }
  if {$skipping && [string index [string trimright $line] end] eq ";"} {
    set skipping 0
  }
}
close $in
close $out
if {$spliced != [llength $eco_nets]} {
  error "eco final: $spliced of [llength $eco_nets] nets spliced"
}
puts "eco final: $spliced nets spliced into final.def"

# held layout
# every component, pin, special net and unchanged net entry must equal the
# level's; the changed nets' shapes are counted by layer, old against new
set final [def_entries $stage_dir/final.def]
set report [open $stage_dir/eco_held.txt w]
set faults 0
foreach section {COMPONENTS PINS SPECIALNETS NETS BLOCKAGES} {
  set old [expr {[dict exists $level $section] ? [dict get $level $section] : {}}]
  set new [expr {[dict exists $final $section] ? [dict get $final $section] : {}}]
  set same 0
  set changed {}
  foreach name [lsort -unique [concat [dict keys $old] [dict keys $new]]] {
    if {[dict exists $old $name] && [dict exists $new $name] && [dict get $old $name] eq [dict get $new $name]} {
      incr same
    } else {
      lappend changed $name
    }
  }
  set unexpected [expr {$section eq "NETS" ? [lmap name $changed {expr {$name in $eco_nets ? [continue] : $name}}] : $changed}]
  puts $report "$section: $same entries equal to the level's, [llength $changed] changed, [llength $unexpected] outside the ECO"
  foreach name $unexpected {
    puts $report "  changed outside the ECO: $name"
    incr faults
  }
}

# clock nets, the trunk's among them
set clock_same 0
set clock_nets 0
dict for {name text} [dict get $level NETS] {
  if {![string match "*+ USE CLOCK*" $text]} continue
  incr clock_nets
  if {[dict exists $final NETS $name] && [dict get $final NETS $name] eq $text} {
    incr clock_same
  }
}
puts $report "clock nets: $clock_same of $clock_nets equal to the level's"
if {$clock_nets == 0 || $clock_same != $clock_nets} {
  incr faults
}

# shapes of the changed nets by layer: wire segments and vias
proc count_shapes {text counts_name} {
  upvar $counts_name counts
  foreach statement [regexp -all -inline {(?:ROUTED|NEW) [^\n]*} $text] {
    set layer [lindex $statement 1]
    set points [regexp -all -inline {\([^)]*\)} $statement]
    if {[string match "* RECT *" $statement]} {
      dict incr counts "$layer patch"
    } elseif {[llength $points] >= 2} {
      dict incr counts "$layer wire" [expr {[llength $points] - 1}]
    }
    set last [lindex $statement end]
    if {$last eq ";"} {
      set last [lindex $statement end-1]
    }
    if {![string match "(*" $last] && ![string match "*)" $last] && $last ne $layer} {
      dict incr counts "$last via"
    }
  }
}
set old_counts {}
set new_counts {}
foreach name $eco_nets {
  if {[dict exists $level NETS $name]} {
    count_shapes [dict get $level NETS $name] old_counts
  }
  count_shapes [dict get $final NETS $name] new_counts
}
puts $report [format "%-12s %-6s %8s %8s" layer shape level eco]
foreach key [lsort -dictionary [lsort -unique [concat [dict keys $old_counts] [dict keys $new_counts]]]] {
  lassign $key layer kind
  set before [expr {[dict exists $old_counts $key] ? [dict get $old_counts $key] : 0}]
  set after [expr {[dict exists $new_counts $key] ? [dict get $new_counts $key] : 0}]
  puts $report [format "%-12s %-6s %8d %8d" $layer $kind $before $after]
  if {$after != $before && ![regexp {^(M[1-5]|VIA(12|23|34|45)\S*)$} $layer]} {
    puts $report "  changed shapes on the held layer $layer"
    incr faults
  }
}
# the held layers' shapes of each changed net, one by one
proc held_shapes {text} {
  set shapes {}
  foreach statement [regexp -all -inline {(?:ROUTED|NEW) [^\n]*} $text] {
    set words [lrange [string trim [string map {";" ""} $statement]] 1 end]
    set last [lindex $words end]
    if {![regexp {^(M[1-5])$} [lindex $words 0]] || ([string match VIA* $last] && ![regexp {^VIA(12|23|34|45)} $last])} {
      lappend shapes [join $words]
    }
  }
  lsort $shapes
}
foreach name $eco_nets {
  set before [expr {[dict exists $level NETS $name] ? [held_shapes [dict get $level NETS $name]] : {}}]
  set after [held_shapes [dict get $final NETS $name]]
  if {$before ne $after} {
    puts $report "  $name: [llength $before] shapes on the held layers in the level, [llength $after] after the ECO"
    incr faults
  }
}
puts $report "faults: $faults"
close $report
set file [open $stage_dir/eco_held.txt]
puts [read $file]
close $file
if {$faults} {
  error "eco final: the layout outside the ECO differs from the level's, see $stage_dir/eco_held.txt"
}

# final database
# read from the spliced DEF, written before any extraction
define_corners SS FF
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -corner SS $lib
}
foreach lib [concat $fast_libs $macro_libs] {
  read_liberty -corner FF $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $stage_dir/final.def
set block [ord::get_db_block]
# a DEF holds no dont_touch, so the spares' logic, ties and tie nets get it
# again as the placement stage set it
foreach inst [$block getInsts] {
  if {[string match $spare_pattern [$inst getName]] && ![[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match $spare_pattern [$net getName]]} {
    $net setDoNotTouch 1
  }
}
write_db $stage_dir/final.odb
write_verilog -remove_cells [concat $filler_masters $tap_master] $stage_dir/final.v

set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_thread_count $other_threads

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

# the changed cone after detailed routing: worst setup at SS and hold at FF
# through each insertion pin and through every load of the changed nets
proc worst_slack {objects delay corner} {
  with_output_to_variable text [list report_checks -through $objects -path_delay $delay -scene $corner -format end]
  set values [regexp -all -inline -line {([-0-9.]+)\s+\((?:MET|VIOLATED)\)$} $text]
  if {![llength $values]} {
    return ""
  }
  tcl::mathfunc::min {*}[lmap {line value} $values {set value}]
}
set file [open $stage_dir/eco_cone.txt]
gets $file
set report [open $stage_dir/eco_cone_routed.txt w]
puts $report [format "%-34s %10s %10s" pin setup_ss hold_ff]
while {[gets $file line] >= 0} {
  set pin [get_pins [lindex $line 2]]
  puts $report [format "%-34s %10.1f %10.1f" [lindex $line 2] [worst_slack $pin max SS] [worst_slack $pin min FF]]
}
close $file
foreach name $eco_nets {
  set net [get_nets $name]
  set setup [worst_slack $net max SS]
  set hold [worst_slack $net min FF]
  if {$setup eq "" && $hold eq ""} continue
  puts $report [format "%-34s %10s %10s" "net $name" \
    [expr {$setup eq "" ? "-" : [format %.1f $setup]}] [expr {$hold eq "" ? "-" : [format %.1f $hold]}]]
}
close $report
set file [open $stage_dir/eco_cone_routed.txt]
puts [read $file]
close $file

# limits with scan_en free, as sign-off judges its tree's slew
unset_case_analysis [get_ports $scan_en_port]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/limits.rpt
set file [open $stage_dir/limits.rpt]
puts "eco final: [regexp -all {VIOLATED} [read $file]] limit violations"
close $file
