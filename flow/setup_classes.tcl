source flow/settings.tcl
source flow/settings_route.tcl
set stage [expr {[info exists ::env(CLASS_STAGE)] ? $::env(CLASS_STAGE) : "place_opt"}]
set out $::env(CLASS_REPORT)
# endpoints under the setup target (ps) are counted
set target [expr {[info exists ::env(CLASS_TARGET)] ? $::env(CLASS_TARGET) : 0.05 * $::env(CORE_PERIOD)}]

# slow corner; placed stages by the placement estimate, the tree by the same
# with its clocks, routed ones by extracted parasitics
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_db $build_dir/$stage/$stage.odb
source $platform_dir/setRC.tcl
if {$stage in {place place_opt scan clock_gates}} {
  read_sdc $func_sdc
  estimate_parasitics -placement
} else {
  set ::clock_tree_built 1
  read_sdc $func_sdc
  set_propagated_clock [all_clocks]
  if {$stage eq "cts"} {
    estimate_parasitics -placement
  } else {
    extract_parasitics -ext_model_file $rc_rules
    set spef [file rootname $out].spef
    write_spef $spef
    read_spef $spef
  }
}

# the class of an endpoint: its unit, from the register's name without
# indices, and its rank, from the gate that clocks it
set block [ord::get_db_block]

proc unit_of {name} {
  regsub -all {\\} $name {} name
  regsub -all {\[[0-9]+\]} $name {} name
  regsub -all {\$_[A-Z_0-9]+_$} $name {} name
  regsub {\.g_present} $name {} name
  set parts [split $name .]
  if {[llength $parts] > 2} {
    return [join [lrange $parts 0 end-1] .]
  }
  return $name
}

proc rank_of {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} {
    set clock [$inst findITerm clk]
  }
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return "-"
  }
  # through clock buffers up to the gate or the port
  set net [$clock getNet]
  for {set step 0} {$step < 16} {incr step} {
    if {[llength [$net getBTerms]]} {
      return free
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return "-"
    }
    set gate [$driver getName]
    if {[string match $::clock_gate_pattern [[$driver getMaster] getName]]} {
      if {[regexp {u_front\.g_gate\\?\[([0-9]+)\\?\]} $gate -> rank]} {
        return $rank
      }
      if {[regexp {u_rank([0-9]+)_gate} $gate -> rank]} {
        return $rank
      }
      if {[string match clock_free_* $gate]} {
        return free
      }
      return [unit_of $gate]
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
    if {$input eq "" || [$input getNet] eq "NULL"} {
      return "-"
    }
    set net [$input getNet]
  }
  return "-"
}

set classes [dict create]
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $target]
foreach end $ends {
  set pin [get_property $end endpoint]
  set slack [get_property $end slack]
  set start [get_full_name [get_property [lindex [get_property $end points] 0] pin]]
  if {[get_property $pin is_port]} {
    set name [get_full_name $pin]
    set unit "port [unit_of $name]"
    set rank out
  } else {
    set inst_name [get_full_name [get_property $pin instance]]
    set inst [$block findInst $inst_name]
    if {[[$inst getMaster] isBlock]} {
      set unit "sram [regsub -all {\[[0-9]+\]} [get_property $pin lib_pin_name] {}]"
      set rank [rank_of $inst]
    } else {
      set unit [unit_of $inst_name]
      set rank [rank_of $inst]
    }
  }
  set key [list $unit $rank]
  if {![dict exists $classes $key]} {
    dict set classes $key [dict create count 0 worst $slack end [get_full_name $pin] start $start]
  }
  dict with classes $key {
    incr count
    if {$slack < $worst} {
      set worst $slack
      set end [get_full_name $pin]
      set start $start
    }
  }
}

# worst class first
set rows {}
dict for {key values} $classes {
  lappend rows [list {*}$key [dict get $values count] [dict get $values worst] [dict get $values end] \
    [dict get $values start]]
}
set file [open $out w]
puts $file [format "# %s at SS, endpoints under %.1f ps of setup slack, by unit and rank" $stage $target]
puts $file [format "%-52s %-6s %6s %9s  %s" unit rank count worst_ps "worst endpoint <- its startpoint"]
foreach row [lsort -real -index 3 $rows] {
  lassign $row unit rank count worst end start
  puts $file [format "%-52s %-6s %6d %9.1f  %s <- %s" $unit $rank $count $worst $end $start]
}
puts $file [format "total %d endpoints in %d classes" [llength $ends] [llength $rows]]
close $file
puts "setup classes: [llength $ends] endpoints under $target ps in [llength $rows] classes, $out"
