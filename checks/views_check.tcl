source flow/settings.tcl
source flow/settings_route.tcl
set run $::env(CHECK_STEP)
set corner $::env(VIEW_CORNER)
lassign [split $run -] step mode
if {$mode eq ""} {
  set mode func
}
if {$mode ni {func shift}} {
  puts "views-check: $run $corner: unknown mode $mode"
  exit 1
}
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$build_dir/views"}]
set check_dir [expr {[info exists ::env(CHECK_DIR)] ? $::env(CHECK_DIR) : "$build_dir/views_check"}]
file mkdir $check_dir
set faults 0

proc fault {text} {
  incr ::faults
  puts "views-check: FAIL $text"
}

proc finish {} {
  if {$::faults > 0} {
    puts "views-check: $::run $::corner: $::faults faults"
    exit 1
  }
  puts "views-check: $::run $::corner: pass"
  exit 0
}

proc read_lines {path} {
  if {![file exists $path]} {
    fault "$path is missing"
    return {}
  }
  set file [open $path]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  return $lines
}

proc write_lines {path lines} {
  set file [open $path w]
  puts $file [join $lines "\n"]
  close $file
}

# ports whose timing the model must reproduce, each with the clock that
# times it, the corners compared and the tolerance in ps
if {$mode eq "func"} {
  set compared_ports {}
  foreach name {
    hdr_valid hdr_data[0] hdr_data[511] hdr_data[1023] hdr_len[6] hdr_port[0]
    key_valid key_data[0] key_data[383] key_offsets[55] key_profile[5] key_type[0]
    reg_req reg_write reg_addr[0] reg_wdata[31] reg_ack reg_rdata[0] reg_rdata[31]
  } {
    lappend compared_ports [list $name [expr {[string match reg_* $name] ? "clk_reg" : "clk_core"}]]
  }
  set compared_corners SS
} else {
  # every chain's ports from the chain file, and scan_en against each clock
  set compared_ports {}
  set chain_clocks {}
  foreach line [read_lines $view_dir/${top}_chains.txt] {
    if {[regexp {^chain \d+ clock (\S+) length \d+ in (\S+) out (\S+)$} $line -> clock scan_in scan_out]} {
      lappend compared_ports [list $scan_in $clock] [list $scan_out $clock]
      dict set chain_clocks $clock 1
    }
  }
  if {[llength $compared_ports] == 0} {
    fault "the chain file names no chain"
  }
  foreach clock [dict keys $chain_clocks] {
    lappend compared_ports [list $scan_en_port $clock]
  }
  set compared_corners $view_corners
}
set timing_tolerance 2.0
set compared_loads {key_* 10 reg_ack 5 reg_rdata* 5 scan_out* 5}

# check conditions
# both sessions time the compared ports alike: zero uncertainty, a delay of 0
# from the clock's edge at its port, the BUFx2 driver of the budgets and the
# same loads, so the slack of each is the port's own timing. an input is
# timed into the registers of its own clock only
proc compared_slacks {ports} {
  foreach clock [all_clocks] {
    set_clock_uncertainty 0 $clock
  }
  foreach {pattern load} $::compared_loads {
    set_load $load [get_ports $pattern]
  }
  set lines {}
  foreach entry $ports {
    lassign $entry name clock
    set port [get_ports -quiet $name]
    if {$port eq ""} {
      lappend lines "$name $clock max none" "$name $clock min none"
      continue
    }
    if {[get_property $port direction] eq "input"} {
      set_input_delay -clock $clock 0 $port
      set ends [list -from $port -to [get_clocks $clock]]
    } else {
      set_output_delay -clock $clock 0 $port
      set ends [list -to $port]
    }
    foreach delay {max min} {
      set paths [find_timing_paths {*}$ends -path_delay $delay]
      if {[llength $paths] == 0} {
        lappend lines "$name $clock $delay none"
      } else {
        lappend lines [format "%s %s %s %.2f" $name $clock $delay [get_property [lindex $paths 0] slack]]
      }
    }
  }
  return $lines
}

# the block's own timing
# the routed database under the block's own constraints of the mode
if {$step eq "own"} {
  foreach lib [concat [corner_libs $corner] $macro_libs] {
    read_liberty $lib
  }
  read_db $build_dir/final/final.odb
  set ::clock_tree_built 1
  read_sdc [expr {$mode eq "func" ? $func_sdc : "constraints/$mode.sdc"}]
  set_propagated_clock [all_clocks]
  source $platform_dir/setRC.tcl
  extract_parasitics -ext_model_file $rc_rules
  set own_spef $check_dir/own_${mode}_$corner.spef
  write_spef $own_spef
  read_spef $own_spef
  file delete $own_spef
  set clocks {}
  foreach clock [all_clocks] {
    lappend clocks "[get_name $clock] [get_property $clock period] [get_full_name [get_property $clock sources]]"
  }
  write_lines $check_dir/clocks_$mode.txt $clocks

  # the shift model is written with scan_en's case analysis released, since a
  # pin held at a constant has no arcs, so every port is timed so here too.
  # held, scan_en leaves each scan flop only its SI arcs with the mux selected,
  # which read a chain's first flop up to 7.5 ps apart from the model
  if {$mode ne "func"} {
    unset_case_analysis [get_ports $scan_en_port]
  }
  set slacks [compared_slacks $compared_ports]
  write_lines $check_dir/own_${mode}_$corner.txt $slacks
  if {$mode ne "func"} {
    finish
  }

  # keep-out from the settings, as the floorplan places it
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  lassign $keepout_center share_x share_y
  set center_x [expr {([$core xMin] + $share_x * [$core dx] - [$die xMin]) / double($dbu)}]
  set center_y [expr {([$core yMin] + $share_y * [$core dy] - [$die yMin]) / double($dbu)}]
  set half [expr {$keepout_size / 2.0}]
  write_lines $check_dir/keepout.txt [list [format "%.3f %.3f %.3f %.3f" [expr {$center_x - $half}] \
    [expr {$center_y - $half}] [expr {$center_x + $half}] [expr {$center_y + $half}]]]
  finish
}

# netlist, parasitics and constraints
if {$step eq "netlist"} {
  foreach lib [concat [corner_libs $corner] $macro_libs] {
    read_liberty $lib
  }
  read_verilog $view_dir/$top.v
  link_design $top
  set ports {}
  foreach port [get_ports *] {
    lappend ports "[get_full_name $port] [get_property $port direction]"
  }
  write_lines $check_dir/ports_netlist.txt [lsort $ports]

  # every driver with a load has parasitics; full adders' unused carry
  # outputs drive nothing and have none
  read_spef $view_dir/${top}_$corner.spef
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    fault "no annotation count in: $text"
  }
  set loaded 0
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      fault "unannotated driver $name is not in the netlist"
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads] > 0} {
      fault "driver $name has loads but no parasitics"
      incr loaded
    }
  }
  if {$partial > 0} {
    fault "$partial drivers are annotated in part"
  }
  puts "views-check: $unannotated drivers without parasitics, $loaded of them with loads"

  # each mode's constraints, with any warning of the timer as a fault
  foreach mode {func shift} {
    set sdc $view_dir/${top}_${mode}_$corner.sdc
    if {![file exists $sdc]} {
      fault "$sdc is missing"
      continue
    }
    set file [open $sdc]
    set sdc_text [read $file]
    close $file
    if {[regexp -line {^\s*source\s.*$} $sdc_text line]} {
      fault "$sdc sources another file: $line"
    }
    if {[regexp -line {^\s*set_driving_cell.*$} $sdc_text line]} {
      fault "$sdc sets a driving cell: $line"
    }
    if {[catch {with_output_to_variable text [list read_sdc -mode $mode $sdc]} message]} {
      fault "$sdc: $message"
      continue
    }
    foreach line [split $text "\n"] {
      if {[regexp {WARNING|ERROR} $line]} {
        fault "$sdc: $line"
      }
    }
  }
  finish
}

# LEF and Liberty, with the block as a macro of a chip
if {$step eq "model"} {
  read_lef $tech_lef
  read_lef $view_dir/$top.lef
  set master [[ord::get_db] findMaster $top]
  if {$master eq "NULL" || ![$master isBlock]} {
    fault "the LEF has no block $top"
    finish
  }
  set model [expr {$mode eq "func" ? "${top}_$corner" : "${top}_${mode}_$corner"}]
  read_liberty $view_dir/$model.lib
  read_liberty [lindex [corner_libs $corner] [lsearch -glob [corner_libs $corner] *INVBUF_RVT*]]

  # a chip with the block as its one instance, ports named as the block's
  set directions {}
  set indices {}
  set lef_ports {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set type [$mterm getSigType]
    if {$type in {POWER GROUND}} {
      dict set supplies $name $mterm
      continue
    }
    set direction [string tolower [$mterm getIoType]]
    lappend lef_ports "$name $direction"
    if {![regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
      set base $name
      set index ""
    }
    dict set directions $base $direction
    dict lappend indices $base $index
  }
  set declarations {}
  set connections {}
  dict for {base direction} $directions {
    set bits [dict get $indices $base]
    set range ""
    if {[lindex $bits 0] ne ""} {
      set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
    }
    lappend declarations "  $direction $range$base;"
    lappend connections "    .$base\($base\)"
  }
  set wrapper $check_dir/chip_$corner.v
  write_lines $wrapper [list "module chip ([join [dict keys $directions] ", "]);" {*}$declarations \
    "  $top u_block (" [join $connections ",\n"] "  );" "endmodule"]
  read_verilog $wrapper
  link_design chip
  set instance [[ord::get_db_block] findInst u_block]
  if {$instance eq "NULL" || [[$instance getMaster] getName] ne $top} {
    fault "u_block is not an instance of the LEF's $top"
  }
  if {[get_lib_cells -quiet $model/$top] eq ""} {
    fault "the Liberty $model has no cell $top"
    finish
  }

  # pin names and directions in LEF, Liberty and netlist
  set file [open $view_dir/$model.lib]
  set lib_text [read $file]
  close $file
  set lib_ports [lmap {match name direction} [regexp -all -inline {pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*(\w+)} $lib_text] {
    string cat $name " " $direction
  }]
  set netlist_ports [read_lines $check_dir/ports_netlist.txt]
  set lef_ports [lsort $lef_ports]
  set lib_ports [lsort $lib_ports]
  foreach {view_a ports_a view_b ports_b} [list LEF $lef_ports Liberty $lib_ports \
    Liberty $lib_ports netlist $netlist_ports netlist $netlist_ports LEF $lef_ports] {
    foreach port $ports_a {
      if {[lsearch -sorted -exact $ports_b $port] < 0} {
        fault "$view_a pin '$port' is not in the $view_b"
      }
    }
  }
  puts "views-check: [llength $lef_ports] LEF pins, [llength $lib_ports] Liberty pins, [llength $netlist_ports] netlist ports"

  # port timing of the model against the block's own
  if {$corner in $compared_corners} {
    set own {}
    foreach line [read_lines $check_dir/own_${mode}_$corner.txt] {
      lassign $line name clock delay slack
      dict set own "$name $clock $delay" $slack
    }
    foreach line [read_lines $check_dir/clocks_$mode.txt] {
      lassign $line name period source
      create_clock -name $name -period $period [get_ports $source]
    }
    set_propagated_clock [all_clocks]
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

    # the chip's variation is the block's own, and the model's clock to output
    # arcs are written without it, so the block's design-wide derates apply
    set file [open $view_dir/${top}_${mode}_$corner.sdc]
    set derates [regexp -all -inline -line {^set_timing_derate -(?:early|late) -(?:cell|net)_delay [0-9.]+$} [read $file]]
    close $file
    if {[llength $derates] != 4} {
      fault "the $mode constraints have [llength $derates] design-wide derates, not 4"
    }
    foreach derate $derates {
      {*}$derate
    }

    # every compared arc in a table in the log, the worst in the summary
    set worst ""
    set worst_difference 0.0
    puts [format "%-16s %-8s %-4s %10s %10s %8s" port clock path own_ps model_ps diff_ps]
    foreach line [compared_slacks $compared_ports] {
      lassign $line name clock delay model_slack
      set key "$name $clock $delay"
      set own_slack [expr {[dict exists $own $key] ? [dict get $own $key] : "none"}]
      if {$own_slack eq "none" || $model_slack eq "none"} {
        fault "$key: no path to compare (own $own_slack, model $model_slack)"
        continue
      }
      set difference [expr {$model_slack - $own_slack}]
      puts [format "%-16s %-8s %-4s %10.2f %10.2f %8.2f" $name $clock $delay $own_slack $model_slack $difference]
      if {abs($difference) > $timing_tolerance} {
        fault [format "%s: the model's slack is %.2f ps off the block's own" $key $difference]
      }
      if {$worst eq "" || abs($difference) > abs($worst_difference)} {
        set worst $key
        set worst_difference $difference
      }
    }
    if {[dict size $own] != 2 * [llength $compared_ports]} {
      fault "the block's own timing has [dict size $own] arcs for [llength $compared_ports] ports"
    }
    puts [format "views-check: %d arcs compared, tolerance %.1f ps, worst difference %.2f ps (%s)" \
      [dict size $own] $timing_tolerance $worst_difference $worst]
  }

  # the LEF's geometry is checked in the functional model's run
  if {$mode ne "func"} {
    finish
  }

  # pin sides and layers
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width [$master getWidth]
  set height [$master getHeight]
  set sides [list hdr_* west $header_layers key_* east $key_layer scan_* north $north_layer * south $south_layer]
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach {pattern side layers} $sides {
      if {[string match $pattern $name]} break
    }
    set boxes {}
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
    if {[llength $boxes] == 0} {
      fault "pin $name has no shape"
    }
    foreach box $boxes {
      set layer [[$box getTechLayer] getName]
      set on_side [dict get [list west [expr {[$box xMin] == 0}] east [expr {[$box xMax] == $width}] \
        south [expr {[$box yMin] == 0}] north [expr {[$box yMax] == $height}]] $side]
      if {$layer ni $layers || !$on_side} {
        fault "pin $name is on $layer away from the $side edge, where it belongs on [join $layers { or }]"
      }
    }
  }

  # supplies on the straps above the signal layers
  set top_signal_layer [lindex [split $signal_layers -] end]
  set signal_layer_list {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    lappend signal_layer_list [$layer getName]
    if {[$layer getName] eq $top_signal_layer} break
  }
  foreach name {VDD VSS} {
    if {![dict exists $supplies $name]} {
      fault "the LEF has no supply pin $name"
      continue
    }
    set layers {}
    foreach mpin [[dict get $supplies $name] getMPins] {
      foreach box [$mpin getGeometry] {
        dict incr layers [[$box getTechLayer] getName]
      }
    }
    foreach layer [dict keys $layers] {
      if {$layer in $signal_layer_list} {
        fault "supply pin $name has a shape on signal layer $layer"
      }
    }
    if {[dict size $layers] == 0} {
      fault "supply pin $name has no shape"
    }
    puts "views-check: $name straps $layers"
  }

  # obstructions: every signal layer over the block, open over the keep-out
  # below M5 and at the pins
  lassign [split [lindex [read_lines $check_dir/keepout.txt] 0]] kx0 ky0 kx1 ky1
  # one database unit in from each side, the floorplan's rounding
  set keepout [list [expr {round($kx0 * $dbu) + 1}] [expr {round($ky0 * $dbu) + 1}] \
    [expr {round($kx1 * $dbu) - 1}] [expr {round($ky1 * $dbu) - 1}]]
  set obstruction_area {}
  foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {![dict exists $obstruction_area $layer]} {
      dict set obstruction_area $layer 0.0
    }
    dict set obstruction_area $layer [expr {[dict get $obstruction_area $layer] + double([$box dx]) * [$box dy]}]
    lassign $keepout x0 y0 x1 y1
    set over_keepout [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
    if {$over_keepout && $layer in $keepout_layers} {
      fault "obstruction on $layer over the keep-out"
    }
  }
  foreach layer $signal_layer_list {
    if {![dict exists $obstruction_area $layer]} {
      fault "no obstruction on $layer"
      continue
    }
    set share [expr {100.0 * [dict get $obstruction_area $layer] / (double($width) * $height)}]
    if {$share < 90.0} {
      fault [format "obstructions cover %.1f%% of the block on %s" $share $layer]
    }
    puts [format "views-check: %s obstructed over %.2f%% of the block" $layer $share]
  }
  foreach layer [dict keys $obstruction_area] {
    if {$layer ni $signal_layer_list} {
      fault "obstruction on $layer, above the signal layers"
    }
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach pin_box [$mpin getGeometry] {
        foreach box [$master getObstructions] {
          if {[$box getTechLayer] ne [$pin_box getTechLayer]} continue
          if {[$box xMin] < [$pin_box xMax] && [$box xMax] > [$pin_box xMin]
              && [$box yMin] < [$pin_box yMax] && [$box yMax] > [$pin_box yMin]} {
            fault "obstruction over pin [$mterm getName]"
          }
        }
      }
    }
  }

  finish
}

fault "unknown step $step"
finish
