source flow/settings.tcl
source flow/settings_route.tcl
set stage [expr {[info exists ::env(COMPOSITION_STAGE)] ? $::env(COMPOSITION_STAGE) : "final"}]
set out [expr {[info exists ::env(COMPOSITION_REPORT)] ? $::env(COMPOSITION_REPORT) \
  : "$build_dir/$stage/composition.txt"}]

# fast corner, parasitics of the routed layout
foreach lib [concat [corner_libs FF] $macro_libs] {
  read_liberty $lib
}
read_db $build_dir/$stage/$stage.odb
set spef $build_dir/$stage/$stage.spef
if {![file exists $spef]} {
  source $platform_dir/setRC.tcl
  extract_parasitics -ext_model_file $rc_rules
  set spef [file rootname $out].spef
  write_spef $spef
}
read_spef $spef
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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

# classes in report order, with their label and whether the placed count holds them
set classes {
  logic        "logic from synthesis"                      1
  polarity     "polarity inverters at flop outputs"        1
  flops        "flops"                                     1
  clock_trunk  "clock trunk"                               1
  clock_local  "local trees"                               1
  clock_region "region buffers"                            1
  clock_sram   "SRAM clock buffers"                        1
  clock_gates  "clock gates and clones"                    1
  port         "port buffers"                              1
  hold         "hold buffers"                              1
  repair       "setup and slew repair buffers"             1
  rebuilt      "logic rebuilt by setup repair"             1
  ties         "tie cells"                                 1
  unclassified "unclassified"                              1
  spares       "spare cells"                               0
  macros       "SRAM macros"                               0
  taps         "taps"                                      0
  decap        "decap"                                     0
  fill         "fill"                                      0
}
set clock_classes {clock_trunk clock_local clock_region clock_sram clock_gates}

# classes by master and by the names that each step gives its cells
set repair_prefixes {rebuffer split wire max_cap max_length load_slew fanout clone}
set class_of [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set master_name [$master getName]
  set type [$master getType]
  if {[$master isBlock]} {
    set class macros
  } elseif {[string match $spare_pattern $name]} {
    # spare cells and their ties, whatever their master
    set class spares
  } elseif {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
    set class taps
  } elseif {$type eq "CORE_SPACER"} {
    set class [expr {[string match DECAP* $master_name] ? "decap" : "fill"}]
  } elseif {[string match clock_free_*_tie $name]} {
    # ties that hold the free gates' enables
    set class clock_gates
  } elseif {$type in {CORE_TIEHIGH CORE_TIELOW}} {
    set class ties
  } elseif {[string match ICG* $master_name]} {
    set class clock_gates
  } elseif {[$master isSequential]} {
    set class flops
  } elseif {[string match clock_trunk_* $name] || [string match clock_tap_* $name]} {
    set class clock_trunk
  } elseif {[string match clkbuf_* $name]} {
    set class clock_local
  } elseif {[string match clock_region_* $name]} {
    set class clock_region
  } elseif {[regexp {^(input|output)\d+$} $name]} {
    set class port
  } elseif {[regexp {^([a-z_]+?)\d+$} $name -> prefix] && $prefix in $repair_prefixes} {
    set class repair
  } elseif {[regexp {^hold\d+$} $name] || [string match HB* $master_name]} {
    set class hold
  } elseif {[regexp {^remap\d+$} $name]} {
    set class rebuilt
  } elseif {[regexp {^_\d+_$} $name] || [string first . $name] >= 0} {
    set class logic
  } else {
    set class unclassified
  }
  dict set class_of $inst $class
}

# buffers that feed each macro's clock pin, one at the pin and, where the
# level asks for it, one that drives the wire to it
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set driver [driver_of [[$inst findITerm $macro_clock_pin] getNet]]
  while {$driver ne "NULL" && [dict get $class_of [$driver getInst]] eq "unclassified"} {
    set buffer [$driver getInst]
    dict set class_of $buffer clock_sram
    set inputs [inputs_of $buffer]
    if {[llength $inputs] != 1} break
    set driver [driver_of [[lindex $inputs 0] getNet]]
  }
}

# flop behind a net, through single-input buffers and inverters of the given
# classes, and the inversions on the way
proc flop_behind {net classes} {
  global class_of
  set inversions 0
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set source [$driver getInst]
    if {[dict get $class_of $source] eq "flops"} {
      if {[[$driver getMTerm] getName] ne "QN"} break
      return [list $source $inversions]
    }
    if {[dict get $class_of $source] ni $classes || [llength [inputs_of $source]] != 1} break
    set master [[$source getMaster] getName]
    if {[regexp {^(INV|CKINV)} $master]} {
      incr inversions
    } elseif {![regexp {^(BUF|HB)} $master]} {
      break
    }
    set net [[lindex [inputs_of $source] 0] getNet]
  }
  return [list NULL 0]
}

# synthesis inverters fed by a flop's QN set its polarity, also where repair
# has since put buffers or inverter pairs between them
foreach inst [$block getInsts] {
  if {[dict get $class_of $inst] ne "logic"} continue
  if {![regexp {^(INV|CKINV)} [[$inst getMaster] getName]]} continue
  lassign [flop_behind [[lindex [inputs_of $inst] 0] getNet] {hold repair}] flop inversions
  if {$flop ne "NULL" && $inversions % 2 == 0} {
    dict set class_of $inst polarity
    dict set polarity_source $inst $flop
  }
}

# counts and areas
set count [dict create]
set area [dict create]
foreach {key label counted} $classes {
  dict set count $key 0
  dict set area $key 0.0
}
set placed_check 0
dict for {inst class} $class_of {
  if {![dict exists $count $class]} {
    error "composition: class $class of [$inst getName] is not in the table"
  }
  set master [$inst getMaster]
  dict incr count $class
  dict set area $class [expr {[dict get $area $class] + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  # the floorplan check's own count: every cell but macros, taps, spacers and spares
  if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}
      && ![string match ENDCAP* [$master getType]] && ![string match $spare_pattern [$inst getName]]} {
    incr placed_check
  }
}

set file [open $out w]
puts $file "composition of $top at stage $stage"
puts $file ""
puts $file [format "%-40s %8s %10s  %s" class cells "area um2" placed]
set placed 0
set placed_area 0.0
set clock_count [tcl::mathop::+ {*}[lmap key $clock_classes {dict get $count $key}]]
set clock_area [tcl::mathop::+ {*}[lmap key $clock_classes {dict get $area $key}]]
foreach {key label counted} $classes {
  puts $file [format "%-40s %8d %10.1f  %s" $label [dict get $count $key] [dict get $area $key] \
    [expr {$counted ? "yes" : "no"}]]
  if {$key eq [lindex $clock_classes end]} {
    puts $file [format "%-40s %8d %10.1f" "clock total" $clock_count $clock_area]
  }
  if {$counted} {
    incr placed [dict get $count $key]
    set placed_area [expr {$placed_area + [dict get $area $key]}]
  }
}
puts $file [format "%-40s %8d %10.1f" "placed total" $placed $placed_area]
if {[dict get $count spares] > 0} {
  puts $file [format "%-40s %8d %10.1f" "placed total with spare cells" [expr {$placed + [dict get $count spares]}] \
    [expr {$placed_area + [dict get $area spares]}]]
}
puts $file [format "%-40s %8d" "placed count of the floorplan check" $placed_check]
puts $file [format "%-40s %8d" "all instances" [llength [$block getInsts]]]

# every instance's class, for the power split by class
set classes_file [open [file rootname $out]_classes.tsv w]
puts $classes_file "instance\tclass"
dict for {inst class} $class_of {
  puts $classes_file "[string map {\\ {}} [$inst getName]]\t$class"
}
close $classes_file

# polarity inverters left, by what their flop and they drive
# a flop whose inverted output also feeds other logic is read in both
# polarities, and holding the complement would only move the inverter; the
# others restore the value for logic, a flop or a port that takes it true
proc reason_of {inverter flop} {
  set others 0
  foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $inverter} {
      incr others
    }
  }
  if {$others} {
    return "read in both polarities"
  }
  set net [[output_of $inverter] getNet]
  if {[llength [$net getBTerms]]} {
    return "restores the value for an output port"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      return "restores the value for a register that holds it true"
    }
  }
  return "restores the value for logic that takes it true"
}

set reasons [dict create]
dict for {inverter flop} [expr {[info exists polarity_source] ? $polarity_source : {}}] {
  set register [regsub -all {\\\[[0-9]+\\\]|\[[0-9]+\]} [regsub {\$.*$} [$flop getName] {}] {[]}]
  dict incr reasons [list [reason_of $inverter $flop] $register]
}
puts $file ""
puts $file "polarity inverters left at flop outputs, by reason, with the registers that drive most of them"
foreach reason [lsort -unique [lmap key [dict keys $reasons] {lindex $key 0}]] {
  set registers {}
  set total 0
  dict for {key number} $reasons {
    if {[lindex $key 0] ne $reason} continue
    lappend registers [list [lindex $key 1] $number]
    incr total $number
  }
  set registers [lsort -integer -decreasing -index 1 $registers]
  puts $file [format "%6d  %s" $total $reason]
  foreach entry [lrange $registers 0 4] {
    puts $file [format "        %6d  %s" [lindex $entry 1] [lindex $entry 0]]
  }
  if {[llength $registers] > 5} {
    set rest [tcl::mathop::+ 0 {*}[lmap entry [lrange $registers 5 end] {lindex $entry 1}]]
    puts $file [format "        %6d  %d other registers" $rest [expr {[llength $registers] - 5}]]
  }
}

# hold buffers by the path that asked for them
# each buffer takes the worst early path through its output; buffers whose
# paths end at one pin form that endpoint's chain
proc mid_arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

proc clock_pin_of {inst} {
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  error "composition: [$inst getName] has no register clock pin"
}

# driver pins of the clock path above an instance, leaf first
proc clock_drivers {inst} {
  global clock_path_cache
  set net [[$inst findITerm [get_property [get_property [clock_pin_of $inst] liberty_port] name]] getNet]
  set key [$net getName]
  if {[info exists clock_path_cache($key)]} {
    return $clock_path_cache($key)
  }
  set drivers {}
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set source [$driver getInst]
    lappend drivers [$source getName]/[[$driver getMTerm] getName]
    set clock [$source findITerm CLK]
    set net [expr {$clock ne "NULL" ? [$clock getNet] : [[lindex [inputs_of $source] 0] getNet]}]
  }
  set clock_path_cache($key) $drivers
}

# leaf net and clock gate above a flop
proc clock_source {inst} {
  global class_of
  set drivers [clock_drivers $inst]
  set leaf [lindex $drivers 0]
  foreach driver $drivers {
    if {[dict get $class_of [[ord::get_db_block] findInst [lindex [split $driver /] 0]]] eq "clock_gates"} {
      return [list $leaf $driver]
    }
  }
  return [list $leaf ""]
}

proc relation {launch capture} {
  lassign [clock_source $launch] launch_leaf launch_gate
  lassign [clock_source $capture] capture_leaf capture_gate
  if {$launch_leaf eq $capture_leaf} {
    return same_leaf
  }
  if {$launch_gate eq $capture_gate} {
    return same_gate
  }
  return other_gate
}

# skew as hold sees it, the late capture clock less the early launch clock,
# less the pessimism of the clock path that both share
proc hold_skew {launch capture} {
  set capture_pin [clock_pin_of $capture]
  set launch_pin [clock_pin_of $launch]
  set skew [expr {[get_property $capture_pin arrival_max_rise] - [get_property $launch_pin arrival_min_rise]}]
  set launch_drivers [clock_drivers $launch]
  foreach driver [clock_drivers $capture] {
    if {$driver in $launch_drivers} {
      set pin [get_pins $driver]
      return [expr {$skew - ([get_property $pin arrival_max_rise] - [get_property $pin arrival_min_rise])}]
    }
  }
  return $skew
}

# scan order as stitched, and as ordered by clock leaf once the tree is built;
# an ECO keeps its level's
set level_dir [expr {[info exists ::env(LEVEL_BUILD_DIR)] ? $::env(LEVEL_BUILD_DIR) : $build_dir}]
set chains_path $level_dir/cts/chains.txt
if {$stage in {floorplan grid place scan place_opt}} {
  set chains_path $build_dir/scan/chains.txt
}
if {![file exists $chains_path]} {
  error "composition: no scan chain list at $chains_path"
}
set chains {}
set chains_file [open $chains_path]
while {[gets $chains_file line] >= 0} {
  if {[string match chain* $line]} {
    lappend chains {}
  } elseif {[string trim $line] ne ""} {
    lset chains end [concat [lindex $chains end] [list [string map {\\ {}} [string trim $line]]]]
  }
}
close $chains_file
set previous_flop [dict create]
foreach chain $chains {
  foreach previous [lrange $chain 0 end-1] flop [lrange $chain 1 end] {
    dict set previous_flop $flop $previous
  }
}
if {![dict size $previous_flop]} {
  error "composition: no scan links in $chains_path"
}

set endpoints [dict create]
set buffers_of [dict create]
set untimed {}
dict for {inst class} $class_of {
  if {$class ne "hold"} continue
  set output [output_of $inst]
  set pin [get_pins [$inst getName]/[[$output getMTerm] getName]]
  set path [lindex [find_timing_paths -path_delay min -through $pin -group_path_count 1] 0]
  if {$path eq ""} {
    lappend untimed [$inst getName]
    continue
  }
  set end_pin [get_property $path endpoint]
  set end_name [get_full_name $end_pin]
  dict lappend buffers_of $end_name [$inst getName]
  if {[dict exists $endpoints $end_name]} continue

  # delay of the hold buffers on the path, and any logic on it
  set hold_delay 0.0
  set hold_count 0
  set logic 0
  set previous_arrival ""
  foreach point [get_property $path points] {
    set point_pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {![get_property $point_pin is_port] && [get_property $point_pin direction] eq "output"} {
      set cell [$block findInst [get_full_name [get_property $point_pin instance]]]
      set cell_class [dict get $class_of $cell]
      if {$cell_class eq "hold"} {
        set hold_delay [expr {$hold_delay + $arrival - $previous_arrival}]
        incr hold_count
      } elseif {$cell_class ni {flops macros} && [llength [inputs_of $cell]] > 1} {
        set logic 1
      }
    }
    set previous_arrival $arrival
  }

  # path class and skew
  set start_pin [get_property $path startpoint]
  set end_port [get_property $end_pin is_port]
  set end_cell [expr {$end_port ? "" : [$block findInst [get_full_name [get_property $end_pin instance]]]}]
  set capture_pin [get_property $path endpoint_clock_pin]
  set record [dict create slack [get_property $path slack] hold_delay $hold_delay hold_count $hold_count \
    start [get_full_name $start_pin] window [string match *window* $end_name] relation "" chained 0]
  if {$end_port} {
    set class port
    set launch [$block findInst [get_full_name [get_property $start_pin instance]]]
    set launch_pin [clock_pin_of $launch]
    dict set record skew [expr {[get_property [lindex [get_property $path points] end] arrival] - [mid_arrival $launch_pin]}]
    dict set record hold_skew 0.0
    dict set record start [get_full_name $end_pin]
  } elseif {[get_property $start_pin is_port]} {
    set class port
    set launch_arrival [get_property [lindex [get_property $path points] 0] arrival]
    dict set record skew [expr {[mid_arrival $capture_pin] - $launch_arrival}]
    dict set record hold_skew [expr {[get_property $capture_pin arrival_max_rise] - $launch_arrival}]
  } else {
    set launch [$block findInst [get_full_name [get_property $start_pin instance]]]
    if {[[$end_cell getMaster] isBlock]} {
      set class sram
    } elseif {[get_property [get_property $end_pin liberty_port] name] eq "SI"} {
      set class scan
      dict set record relation [relation $launch $end_cell]
      set end_flop [string map {\\ {}} [$end_cell getName]]
      dict set record chained [expr {[dict exists $previous_flop $end_flop]
        && [dict get $previous_flop $end_flop] eq [string map {\\ {}} [$launch getName]]}]
    } elseif {!$logic} {
      set class copy
    } else {
      set class other
    }
    dict set record skew [expr {[mid_arrival $capture_pin] - [mid_arrival [clock_pin_of $launch]]}]
    dict set record hold_skew [hold_skew $launch $end_cell]
  }
  dict set record class $class
  dict set endpoints $end_name $record
}

proc median {values} {
  if {![llength $values]} {
    return ""
  }
  set sorted [lsort -real $values]
  lindex $sorted [expr {[llength $sorted] / 2}]
}

proc percentile {values fraction} {
  if {![llength $values]} {
    return ""
  }
  set sorted [lsort -real $values]
  lindex $sorted [expr {min([llength $sorted] - 1, int($fraction * [llength $sorted]))}]
}

proc figure {value} {
  expr {$value eq "" ? "-" : [format %.1f $value]}
}

# buffers that a path still needs for the margin, at the delay that its
# buffers give now
proc needed {record margin} {
  set count [dict get $record hold_count]
  if {$count == 0} {
    return 0
  }
  set bare [expr {[dict get $record slack] - [dict get $record hold_delay]}]
  set each [expr {[dict get $record hold_delay] / $count}]
  if {$bare >= $margin || $each <= 0} {
    return 0
  }
  expr {min($count, int(ceil(($margin - $bare) / $each)))}
}

proc spare {record owned margin} {
  expr {max(0, $owned - [needed $record $margin])}
}

set path_classes {
  scan  "scan links"
  copy  "flop to flop copies"
  port  "port paths"
  sram  "SRAM inputs"
  other "other"
}
set margins [list $route_hold_margin $cts_hold_margin 0]
puts $file ""
puts $file "hold buffers by path class, FF with routed parasitics, times in ps"
puts $file "skew: capture clock less launch clock, each the mean of early and late arrival (a port launches at its pin)"
puts $file "hold skew: late capture clock less early launch clock, less the pessimism of their common clock path"
puts $file "bare: slack less the delay of the hold buffers on the path"
puts $file "surplus at M: buffers that the paths could lose at their present delay and keep M of slack"
puts $file "surplus no skew: the same at $route_hold_margin, with the skew taken out of the slack"
puts $file ""
set header [format "%-20s %7s %9s %6s %6s %7s %7s %6s" class buffers endpoints skew "hold skew" slack "slack" bare]
foreach margin $margins {
  append header [format " %8s" surplus]
}
append header [format " %8s" surplus]
puts $file $header
set header [format "%-20s %7s %9s %6s %9s %7s %7s %6s" "" "" "" med med min med med]
foreach margin $margins {
  append header [format " %8s" "at $margin"]
}
append header [format " %8s" "no skew"]
puts $file $header
set total_buffers 0
set total_endpoints 0
foreach {key label} $path_classes {
  set buffers 0
  set members {}
  set spares [dict create]
  dict for {end record} $endpoints {
    if {[dict get $record class] ne $key} continue
    lappend members $record
    set owned [llength [dict get $buffers_of $end]]
    incr buffers $owned
    foreach margin $margins {
      dict incr spares $margin [spare $record $owned $margin]
    }
    dict set record slack [expr {[dict get $record slack] + [dict get $record skew]}]
    dict incr spares skew [spare $record $owned $route_hold_margin]
  }
  incr total_buffers $buffers
  incr total_endpoints [llength $members]
  set slacks [lmap record $members {dict get $record slack}]
  set line [format "%-20s %7d %9d %6s %9s %7s %7s %6s" $label $buffers [llength $members] \
    [figure [median [lmap record $members {dict get $record skew}]]] \
    [figure [median [lmap record $members {dict get $record hold_skew}]]] \
    [figure [percentile $slacks 0]] [figure [median $slacks]] \
    [figure [median [lmap record $members {expr {[dict get $record slack] - [dict get $record hold_delay]}}]]]]
  foreach margin [concat $margins skew] {
    append line [format " %8d" [expr {[dict exists $spares $margin] ? [dict get $spares $margin] : 0}]]
  }
  puts $file $line
}
puts $file [format "%-20s %7d %9d" total $total_buffers $total_endpoints]
puts $file [format "%-20s %7d" "no timed path" [llength $untimed]]

set window_buffers 0
set window_ends 0
dict for {end record} $endpoints {
  if {[dict get $record class] ne "copy" || ![dict get $record window]} continue
  incr window_ends
  incr window_buffers [llength [dict get $buffers_of $end]]
}
puts $file "of the copies, window ranks: $window_buffers buffers at $window_ends endpoints"

set by_port [dict create]
dict for {end record} $endpoints {
  if {[dict get $record class] ne "port"} continue
  dict incr by_port [regsub {\[.*} [dict get $record start] {}] [llength [dict get $buffers_of $end]]
}
puts $file "port paths by port: [join [lmap {port buffers} $by_port {string cat "$port $buffers"}] {, }]"

# port paths under a minimum input delay above 0
set delay_spares {}
foreach delay {5 10 20} {
  set spare 0
  dict for {end record} $endpoints {
    if {[dict get $record class] ne "port"} continue
    dict set record slack [expr {[dict get $record slack] + $delay}]
    incr spare [spare $record [llength [dict get $buffers_of $end]] $route_hold_margin]
  }
  lappend delay_spares "$spare at $delay"
}
puts $file "port paths, surplus at $route_hold_margin with a minimum input delay of 5, 10 and 20: [join $delay_spares {, }]"

# every scan link by the clock leaves of its two flops
set flop_by_name [dict create]
dict for {inst class} $class_of {
  if {$class eq "flops"} {
    dict set flop_by_name [string map {\\ {}} [$inst getName]] $inst
  }
}
foreach chain $chains {
  foreach flop $chain {
    if {![dict exists $flop_by_name $flop]} {
      error "composition: scan flop $flop of $chains_path is not in the database"
    }
  }
}
# every link of the list must be stitched so in this database, with each SI
# pin fed by the QN of the flop before it
set links [dict create same_leaf {} same_gate {} other_gate {}]
set wrong_links 0
dict for {flop previous} $previous_flop {
  set capture [dict get $flop_by_name $flop]
  set launch [dict get $flop_by_name $previous]
  lassign [flop_behind [[$capture findITerm SI] getNet] {hold repair rebuilt logic polarity}] source inversions
  if {$source ne $launch || $inversions % 2} {
    incr wrong_links
    continue
  }
  set end "$flop/SI"
  set owned 0
  set record ""
  if {[dict exists $endpoints $end] && [dict get $endpoints $end class] eq "scan"} {
    set record [dict get $endpoints $end]
    set owned [llength [dict get $buffers_of $end]]
  }
  dict lappend links [relation $launch $capture] [list [hold_skew $launch $capture] $owned $record]
}

if {$wrong_links > 0} {
  error "composition: $wrong_links links of $chains_path are not stitched so in the database"
}

# a link within one leaf has little hold skew, so the spare column takes
# each buffered link to the median of those
set leaf_skew [median [lmap link [dict get $links same_leaf] {lindex $link 0}]]
puts $file ""
puts $file "every scan link by the clock relation of its two flops; surplus is taken at the median hold skew"
puts $file "of links within one leaf and $route_hold_margin of slack"
puts $file [format "%-22s %6s %8s %7s %9s %9s %6s %8s" relation links buffered buffers "hold skew" "hold skew" bare surplus]
puts $file [format "%-22s %6s %8s %7s %9s %9s %6s %8s" "" "" "" "" med p90 med ""]
set scan_relations {same_leaf "same leaf" same_gate "same gate, other leaf" other_gate "other gate"}
set per_link [dict create]
foreach {key label} $scan_relations {
  set members [dict get $links $key]
  set buffered 0
  set buffers 0
  set bares {}
  set spare 0
  foreach link $members {
    lassign $link skew owned record
    if {$owned == 0} continue
    incr buffered
    incr buffers $owned
    lappend bares [expr {[dict get $record slack] - [dict get $record hold_delay]}]
    dict set record slack [expr {[dict get $record slack] + $skew - $leaf_skew}]
    incr spare [spare $record $owned $route_hold_margin]
  }
  dict set per_link $key [expr {[llength $members] ? double($buffers) / [llength $members] : 0.0}]
  set skews [lmap link $members {lindex $link 0}]
  puts $file [format "%-22s %6d %8d %7d %9s %9s %6s %8d" $label [llength $members] $buffered $buffers \
    [figure [median $skews]] [figure [percentile $skews 0.9]] [figure [median $bares]] $spare]
}
set unchained [dict size [dict filter $endpoints script {end record} {
  expr {[dict get $record class] eq "scan" && ![dict get $record chained]}
}]]
puts $file "scan endpoints whose launch flop is not the one before them in the chain list: $unchained"

# chains in leaf or gate order
# each chain keeps its flops and visits them group by group, the groups by
# the mean height of their flops in the chain; a link that crosses a leaf or
# a gate takes today's buffers per link of its kind
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc chain_length {flops} {
  global dbu
  set length 0.0
  foreach a [lrange $flops 0 end-1] b [lrange $flops 1 end] {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    set length [expr {$length + (abs($ax - $bx) + abs($ay - $by)) / double($dbu)}]
  }
  return $length
}
set scan_buffers [tcl::mathop::+ {*}[lmap key {same_leaf same_gate other_gate} {
  tcl::mathop::+ 0 {*}[lmap link [dict get $links $key] {lindex $link 1}]
}]]
set orders [dict create now [list [tcl::mathop::+ {*}[lmap chain $chains {
  chain_length [lmap flop $chain {dict get $flop_by_name $flop}]
}]] [llength [dict get $links same_gate]] [llength [dict get $links other_gate]] $scan_buffers]]
foreach {order index} {leaf 0 gate 1} {
  set length 0.0
  set leaf_crossings 0
  set gate_crossings 0
  foreach chain $chains {
    set by_group [dict create]
    foreach flop $chain {
      set inst [dict get $flop_by_name $flop]
      dict lappend by_group [lindex [clock_source $inst] $index] $inst
    }
    set groups {}
    dict for {group members} $by_group {
      set heights [lmap inst $members {lindex [centre $inst] 1}]
      lappend groups [list [expr {[tcl::mathop::+ {*}$heights] / double([llength $heights])}] \
        [lsort -command {apply {{a b} {expr {[lindex [centre $a] 1] - [lindex [centre $b] 1]}}}} $members]]
    }
    set ordered {}
    foreach group [lsort -real -index 0 $groups] {
      lappend ordered {*}[lindex $group 1]
    }
    set length [expr {$length + [chain_length $ordered]}]
    foreach a [lrange $ordered 0 end-1] b [lrange $ordered 1 end] {
      switch [relation $a $b] {
        same_gate { incr leaf_crossings }
        other_gate { incr gate_crossings }
      }
    }
  }
  dict set orders $order [list $length $leaf_crossings $gate_crossings \
    [expr {round($leaf_crossings * [dict get $per_link same_gate] + $gate_crossings * [dict get $per_link other_gate])}]]
}
puts $file ""
puts $file "chains reordered, estimate"
puts $file [format "%-22s %14s %14s %14s %14s" order "scan wire um" "across leaves" "across gates" "hold buffers"]
dict for {order figures} $orders {
  puts $file [format "%-22s %14.0f %14d %14d %14d" $order {*}$figures]
}
close $file

puts "composition: report in $out"
set strays [lmap inst [dict keys [dict filter $class_of value unclassified]] {$inst getName}]
if {[llength $strays] > 0 || $placed != $placed_check || [llength $untimed] > 0} {
  error "composition: [llength $strays] unclassified cells ([lrange $strays 0 9]), placed total $placed\
    against $placed_check, [llength $untimed] hold buffers on no timed path ([lrange $untimed 0 9])"
}
