source flow/settings.tcl
source flow/settings_route.tcl
source flow/figures.tcl
set level_dir $::env(LEVEL_BUILD_DIR)
set stage_dir $build_dir/final
file mkdir $stage_dir

# the change
# the type fields at these byte offsets take 0x9100 as a TPID too. the window
# register holds byte b in bits 1023 - 8b down to 1016 - 8b
set tpid_places {12 16}
set old_tpids {0x8100 0x88A8}
set new_tpid 0x9100
set window_register {u_front.window[%d]$_DFF_P_}
set register_output QN
set register_masters {^(DFF|SDF|ICG|DHL|DLL|ASYNC)}
set spare_map $level_dir/views/${top}_spares.csv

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
set_thread_count $route_threads
# the estimates route every net as the level did; the routing session keeps
# the changed nets to M2 to M5
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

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

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc pin_point {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# truth tables
# a net's function of the 16 bits of one type field is a 65,536-bit number
# whose bit v is the net's value when the field holds v
set field_values [expr {1 << 16}]
set all_ones [expr {(1 << $field_values) - 1}]
set bit_tables {}
for {set bit 0} {$bit < 16} {incr bit} {
  set run [expr {1 << $bit}]
  set table [expr {((1 << $run) - 1) << $run}]
  for {set width [expr {2 * $run}]} {$width < $field_values} {set width [expr {2 * $width}]} {
    set table [expr {$table | ($table << $width)}]
  }
  lappend bit_tables $table
}

proc value_table {values} {
  set table 0
  foreach value $values {
    set table [expr {$table | (1 << $value)}]
  }
  return $table
}

# liberty functions as tcl expressions on an array of input tables
set functions {}
proc cell_function {master pin} {
  global functions
  set key $master/$pin
  if {![dict exists $functions $key]} {
    set text [get_property [lindex [get_lib_pins $key] 0] function]
    if {$text eq ""} {
      error "eco: $key has no function"
    }
    set text [string map {! ~ * & + |} $text]
    regsub -all {[A-Za-z_][A-Za-z0-9_]*} $text {$in(&)} text
    dict set functions $key $text
  }
  dict get $functions $key
}

# the table of a net, or "" where it depends on more than the field's
# registers. overrides give an input pin another table
proc net_table {net depth} {
  global field_registers register_output bit_tables all_ones tables overrides
  if {[info exists tables($net)]} {
    return $tables($net)
  }
  set table ""
  set driver [driver_of $net]
  if {$driver ne "" && $depth <= 8} {
    set inst [$driver getInst]
    set pin [[$driver getMTerm] getName]
    if {[dict exists $field_registers [$inst getName]]} {
      if {$pin eq $register_output} {
        set table [expr {$all_ones ^ [lindex $bit_tables [dict get $field_registers [$inst getName]]]}]
      }
    } elseif {![regexp $::register_masters [[$inst getMaster] getName]] && ![[$inst getMaster] isBlock]} {
      set known 1
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set name [[$iterm getMTerm] getName]
        if {[dict exists $overrides [pin_name $iterm]]} {
          set in($name) [dict get $overrides [pin_name $iterm]]
          continue
        }
        set input [$iterm getNet]
        if {$input eq "NULL"} {
          set known 0
          break
        }
        set in($name) [net_table $input [expr {$depth + 1}]]
        if {$in($name) eq ""} {
          set known 0
          break
        }
      }
      if {$known} {
        set table [expr "([cell_function [[$inst getMaster] getName] $pin]) & \$all_ones"]
      }
    }
  }
  set tables($net) $table
  return $table
}

# the nets and cells that a net's table reads, as far as the field
proc cone_of {net} {
  global field_registers
  set nets [list $net]
  set cells {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set driver [driver_of [lindex $nets $index]]
    if {$driver eq ""} continue
    set inst [$driver getInst]
    if {[dict exists $field_registers [$inst getName]] || $inst in $cells} continue
    lappend cells $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ni $nets} {
        lappend nets [$iterm getNet]
      }
    }
  }
  list $nets $cells
}

# a table as a product of field bits: {bit polarity ...}, or "" if it is none
proc cube_of {table} {
  global bit_tables all_ones field_values
  set literals {}
  for {set bit 0} {$bit < 16} {incr bit} {
    set ones [lindex $bit_tables $bit]
    if {($table & $ones) == $table} {
      lappend literals $bit 1
    } elseif {($table & ($all_ones ^ $ones)) == $table} {
      lappend literals $bit 0
    }
  }
  if {$table == 0 || $table != [cube_table $literals]} {
    return ""
  }
  return $literals
}

proc cube_table {literals} {
  global bit_tables all_ones
  set table $all_ones
  foreach {bit polarity} $literals {
    set ones [lindex $bit_tables $bit]
    set table [expr {$table & ($polarity ? $ones : $all_ones ^ $ones)}]
  }
  return $table
}

# the new tpid differs from one old tpid in one bit, so the old compare's
# term that holds that bit can drop it
set near_tpid ""
foreach tpid $old_tpids {
  set difference [expr {$tpid ^ $new_tpid}]
  if {$difference != 0 && ($difference & ($difference - 1)) == 0} {
    set near_tpid $tpid
    set free_bit [expr {int(log($difference) / log(2) + 0.5)}]
  }
}
if {$near_tpid eq ""} {
  error "eco: $new_tpid differs from every old TPID in more than one bit"
}
set old_table [value_table $old_tpids]
set new_table [value_table [concat $old_tpids $new_tpid]]
puts "eco: $new_tpid is $near_tpid with bit $free_bit set"

# timing of the compare's cone
# worst setup of the paths through a pin or net at SS, on the parasitics loaded
proc worst_setup {objects} {
  with_output_to_variable text [list report_checks -through $objects -path_delay max -scene SS -format end]
  set values [regexp -all -inline -line {([-0-9.]+)\s+\((?:MET|VIOLATED)\)$} $text]
  if {![llength $values]} {
    error "eco: no setup path through [get_full_name $objects]"
  }
  tcl::mathfunc::min {*}[lmap {line value} $values {set value}]
}

proc worst_hold {objects} {
  with_output_to_variable text [list report_checks -through $objects -path_delay min -scene FF -format end]
  set values [regexp -all -inline -line {([-0-9.]+)\s+\((?:MET|VIOLATED)\)$} $text]
  if {![llength $values]} {
    error "eco: no hold path through [get_full_name $objects]"
  }
  tcl::mathfunc::min {*}[lmap {line value} $values {set value}]
}

# the query
# for each place, the field's registers, the net whose table is the old
# compare, and the input pin in its cone whose term holds the free bit and,
# with that bit dropped, turns the compare into the new one
set places {}
foreach byte $tpid_places {
  set field_registers {}
  set register_nets {}
  for {set bit 0} {$bit < 16} {incr bit} {
    set name [format $window_register [expr {1008 - 8 * $byte + $bit}]]
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
      set inst [$block findInst $name]
    }
    if {$inst eq "NULL"} {
      error "eco: no register $name for bit $bit of the field at $byte"
    }
    dict set field_registers [$inst getName] $bit
    lappend register_nets [[$inst findITerm $register_output] getNet]
  }
  array unset tables
  set overrides {}

  set compare ""
  set nets $register_nets
  for {set level 0} {$level < 6} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets [lsort -unique $next]
    foreach net $nets {
      if {[net_table $net 0] eq $old_table && $net ni $compare} {
        lappend compare $net
      }
    }
  }
  if {[llength $compare] != 1} {
    error "eco: [llength $compare] nets hold the old compare of the field at $byte"
  }
  lassign [cone_of $compare] cone_nets cone_cells
  puts "eco: field at $byte: compare on [$compare getName], [llength $cone_cells] cells in its cone"

  set candidates {}
  foreach inst $cone_cells {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set literals [cube_of [net_table [$iterm getNet] 0]]
      if {![dict exists $literals $free_bit]} continue
      set relaxed [dict remove $literals $free_bit]
      array unset tables
      set overrides [dict create [pin_name $iterm] [cube_table $relaxed]]
      set changed_table [net_table $compare 0]
      set leaks 0
      if {$changed_table eq $new_table} {
        # the changed cell must reach nothing but the compare
        set before [array get tables]
        array unset tables
        set overrides {}
        foreach net $cone_nets {
          if {$net eq $compare} continue
          if {![dict exists $before $net]} continue
          if {[net_table $net 0] ne [dict get $before $net]} {
            foreach load [$net getITerms] {
              if {[$load isInputSignal] && [$load getInst] ni $cone_cells} {
                set leaks 1
              }
            }
          }
        }
        if {!$leaks} {
          lappend candidates [list [llength $relaxed] $iterm $relaxed]
        }
      }
      array unset tables
      set overrides {}
    }
  }
  if {![llength $candidates]} {
    error "eco: no term of the compare at $byte can drop bit $free_bit"
  }
  lassign [lindex [lsort -integer -index 0 $candidates] 0] size pin relaxed
  set negative {}
  set positive {}
  foreach {bit polarity} $relaxed {
    if {$polarity} {
      lappend positive $bit
    } else {
      lappend negative $bit
    }
  }
  set term [list]
  foreach {bit polarity} $relaxed {
    lappend term [expr {$polarity ? "b$bit" : "!b$bit"}]
  }
  puts "eco: field at $byte: [pin_name $pin] takes [join $term " & "] in place of [[$pin getNet] getName]"

  # the term from spare cells: a NAND2 of two register outputs (the bits that
  # must be 0) and a NOR2 of that and the register output of the bit that
  # must be 1
  if {[llength $negative] != 2 || [llength $positive] != 1} {
    error "eco: the term at $byte has [llength $negative] zeros and [llength $positive] ones; only 2 and 1 are built"
  }
  dict set places $byte [dict create pin $pin old_net [$pin getNet] \
    nand_inputs [lmap bit $negative {lindex $register_nets $bit}] nor_input [lindex $register_nets $positive] \
    compare $compare]
}

# spare cells
# each place takes the cluster that needs the least wire to its register pins
# and its insertion pin and still holds a NAND2 and a NOR2 of its own
set spare_file [open $spare_map]
set header [split [gets $spare_file] ,]
set spares {}
while {[gets $spare_file line] >= 0} {
  foreach key $header value [split $line ,] {
    dict set spare $key $value
  }
  dict set spares [dict get $spare name] $spare
}
close $spare_file
if {![dict size $spares]} {
  error "eco: the spare map $spare_map lists no spare"
}
set used {}

proc cluster_spare {cluster master} {
  global spares used block
  foreach name [lsort -dictionary [dict keys $spares]] {
    set spare [dict get $spares $name]
    if {[dict get $spare cluster] ne $cluster || [dict get $spare cell] ne $master || $name in $used} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
      error "eco: spare $name of the map is not a $master in the design"
    }
    return $inst
  }
  return ""
}

proc cluster_centre {cluster} {
  global spares
  set xs {}
  set ys {}
  dict for {name spare} $spares {
    if {[dict get $spare cluster] eq $cluster} {
      lappend xs [dict get $spare x_um]
      lappend ys [dict get $spare y_um]
    }
  }
  list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
}

set nand_master NAND2x1_ASAP7_75t_L
set nor_master NOR2x1_ASAP7_75t_L
set clusters [lsort -unique [lmap spare [dict values $spares] {dict get $spare cluster}]]
dict for {byte place} $places {
  set points {}
  foreach net [concat [dict get $place nand_inputs] [list [dict get $place nor_input]]] {
    lappend points [pin_point [driver_of $net]]
  }
  lappend points [pin_point [dict get $place pin]]
  set best ""
  foreach cluster $clusters {
    if {[cluster_spare $cluster $nand_master] eq "" || [cluster_spare $cluster $nor_master] eq ""} continue
    lassign [cluster_centre $cluster] x y
    set wire 0.0
    foreach point $points {
      lassign $point px py
      set wire [expr {$wire + abs($px / double($dbu) - $x) + abs($py / double($dbu) - $y)}]
    }
    if {$best eq "" || $wire < [lindex $best 1]} {
      set best [list $cluster $wire]
    }
  }
  if {$best eq ""} {
    error "eco: no cluster holds a $nand_master and a $nor_master"
  }
  lassign $best cluster wire
  set nand [cluster_spare $cluster $nand_master]
  lappend used [$nand getName]
  set nor [cluster_spare $cluster $nor_master]
  lappend used [$nor getName]
  dict set places $byte cluster $cluster
  dict set places $byte nand $nand
  dict set places $byte nor $nor
  puts [format "eco: field at %d: cluster %s, %.1f um from its pins in all, %s and %s" $byte $cluster $wire \
    [$nand getName] [$nor getName]]
}

# the register outputs that gain a load keep their wires, some of which run
# on held layers. their shapes are kept for the routing session, which routes
# only a branch from the register to the spare
set tapped {}
dict for {byte place} $places {
  lappend tapped {*}[dict get $place nand_inputs] [dict get $place nor_input]
}
set tapped [lsort -unique $tapped]
set tapped_shapes {}
foreach net $tapped {
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin [$net getWire]
  set list {}
  while {[$shapes next $shape]} {
    set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lappend list [list via $via [$shape getViaXY] $box]
    } else {
      lappend list [list wire [$shape getTechLayer] {} $box]
    }
  }
  dict set tapped_shapes $net $list
}

# before the change
# release 1.6's extracted wires, then every net's global route
read_spef $level_dir/final/final.spef
dict for {byte place} $places {
  set objects [get_pins [pin_name [dict get $place pin]]]
  dict set places $byte before_extracted [worst_setup $objects]
  dict set places $byte before_hold [worst_hold $objects]
}
global_route -congestion_iterations $route_congestion_iterations
estimate_parasitics -global_routing
dict for {byte place} $places {
  dict set places $byte before_global [worst_setup [get_pins [pin_name [dict get $place pin]]]]
}

# the edit
# each used spare leaves its tie nets and stays where it stands. the NAND2
# takes the two zero bits' register outputs, the NOR2 the NAND2 and the one
# bit's register output, and the insertion pin moves to the NOR2's output
set eco_nets {}
set eco_spares {}
global_route -start_incremental

proc cut_from_ties {inst} {
  global eco_nets
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {![string match spare_*_low_* [$net getName]]} {
      error "eco: spare input [pin_name $iterm] is on [$net getName], not on a tie"
    }
    $net setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch 1
    lappend eco_nets $net
  }
  if {[[$inst findITerm Y] getNet] ne "NULL"} {
    error "eco: spare [$inst getName] drives a net already"
  }
}

dict for {byte place} $places {
  set nand [dict get $place nand]
  set nor [dict get $place nor]
  set pin [dict get $place pin]
  cut_from_ties $nand
  cut_from_ties $nor

  set term_net [odb::dbNet_create $block eco_tpid_${byte}_term]
  set nand_net [odb::dbNet_create $block eco_tpid_${byte}_zeros]
  foreach iterm [list [$nand findITerm A] [$nand findITerm B]] net [dict get $place nand_inputs] {
    $iterm connect $net
    lappend eco_nets $net
  }
  [$nand findITerm Y] connect $nand_net
  [$nor findITerm A] connect $nand_net
  [$nor findITerm B] connect [dict get $place nor_input]
  lappend eco_nets [dict get $place nor_input]
  [$nor findITerm Y] connect $term_net
  $pin disconnect
  $pin connect $term_net
  lappend eco_nets [dict get $place old_net] $nand_net $term_net
  $nand setDoNotTouch 1
  $nor setDoNotTouch 1

  lappend eco_spares [list [$nand getName] $nand_master [$nand_net getName] \
    {*}[lmap net [dict get $place nand_inputs] {$net getName}]]
  lappend eco_spares [list [$nor getName] $nor_master [$term_net getName] [$nand_net getName] \
    [[dict get $place nor_input] getName]]
  puts "eco: field at $byte: [pin_name $pin] moved from [[dict get $place old_net] getName] to [$term_net getName]"
}
global_route -end_incremental -congestion_report_file $stage_dir/eco_congestion.rpt
set eco_nets [lsort -unique $eco_nets]

# the compare after the edit, proved on the tables
dict for {byte place} $places {
  set field_registers {}
  for {set bit 0} {$bit < 16} {incr bit} {
    set name [format $window_register [expr {1008 - 8 * $byte + $bit}]]
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
      set inst [$block findInst $name]
    }
    dict set field_registers [$inst getName] $bit
  }
  array unset tables
  set overrides {}
  if {[net_table [dict get $place compare] 0] ne $new_table} {
    error "eco: the compare at $byte does not take [join [concat $old_tpids $new_tpid] {, }] after the edit"
  }
  puts "eco: field at $byte: [[dict get $place compare] getName] holds [join [concat $old_tpids $new_tpid] {, }]"
}

# timing at global route with the change
estimate_parasitics -global_routing
dict for {byte place} $places {
  dict set places $byte after_global [worst_setup [get_pins [pin_name [dict get $place pin]]]]
}
set report [open $stage_dir/eco_cone.txt w]
puts $report [format "%-6s %-8s %-34s %12s %12s %12s %10s" field cluster pin extracted_16 global_16 global_eco \
  hold_16]
dict for {byte place} $places {
  set line [format "%-6d %-8s %-34s %12.1f %12.1f %12.1f %10.1f" $byte [dict get $place cluster] \
    [string map {\\ {}} [pin_name [dict get $place pin]]] [dict get $place before_extracted] \
    [dict get $place before_global] [dict get $place after_global] \
    [dict get $place before_hold]]
  puts $report $line
  puts "eco: cone $line"
}
close $report
with_output_to_variable paths {report_checks -through [get_nets [lmap net $eco_nets {$net getName}]] \
  -path_delay max -scene SS -group_path_count 4 -format full}
set file [open $stage_dir/eco_cone_paths.rpt w]
puts $file $paths
close $file

# the used spares and the nets to route
set file [open $stage_dir/eco_spares.txt w]
puts $file "# name master output_net input_nets"
foreach line $eco_spares {
  puts $file [join $line " "]
}
close $file
set file [open $stage_dir/eco_nets.txt w]
foreach net $eco_nets {
  puts $file [$net getName]
}
close $file
puts "eco: [llength $eco_spares] spares used, [llength $eco_nets] nets to route: [join [lmap net $eco_nets {$net getName}]]"

# the patched database, its changed nets without wires
foreach net $eco_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
write_db $stage_dir/eco_edit.odb
write_def $stage_dir/eco_edit.def

# the routing session's start
# every other net becomes special with its wires and vias as fixed shapes, so
# that the router sees them and can move none of them
set held 0
foreach net [$block getNets] {
  if {$net in $eco_nets || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}

# a tapped net routes from its driver to the spares alone. its old shapes are
# held under another name, those over the driver pin too, so that the branch
# keeps its spacing from every one of them
set file [open $stage_dir/eco_tapped.txt w]
foreach net $tapped {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {![string match $spare_pattern [[$iterm getInst] getName]]} {
      $iterm disconnect
    }
  }
  if {$driver eq ""} {
    error "eco: tapped net [$net getName] has no driver"
  }
  set held_net [odb::dbNet_create $block "[$net getName]_held"]
  set swire [odb::dbSWire_create $held_net ROUTED]
  foreach item [dict get $tapped_shapes $net] {
    lassign $item kind object point box
    lassign $box x0 y0 x1 y1
    if {$kind eq "via"} {
      odb::dbSBox_create $swire $object {*}$point NONE
    } else {
      odb::dbSBox_create $swire $object $x0 $y0 $x1 $y1 NONE
    }
  }
  $held_net setSpecial
  puts $file [$net getName]
  puts "eco: [$net getName] routes a branch from [pin_name $driver],\
    [llength [dict get $tapped_shapes $net]] old shapes held"
}
close $file
write_def $stage_dir/eco_scratch.def
puts "eco: $held nets held as special nets for the routing session"
