source flow/settings.tcl
source flow/settings_route.tcl
set corner $::env(VIEW_CORNER)
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set view_dir $build_dir/views
set spef $view_dir/${top}_$corner.spef

# one corner a session, so no view takes another corner's delays
foreach lib [concat [corner_libs $corner] $macro_libs] {
  read_liberty $lib
}
read_db $build_dir/final/final.odb
set ::clock_tree_built 1
read_sdc $view_dir/$mode.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_thread_count $other_threads

# parasitics
# the functional session extracts them, and the shift session reads its file
if {$mode eq "func"} {
  extract_parasitics -ext_model_file $rc_rules
  write_spef $spef
}
read_spef $spef

# reference arrivals
# the constraints time each port from the register nearest the mean clock
# arrival, whose early and late arrival at this corner become plain numbers
set source_file [open $view_dir/$mode.sdc]
set source_text [read $source_file]
close $source_file
set arrivals {}
set notes {}
foreach {line variable clock} [regexp -all -inline -line {^set (\w+) \[at_mean_arrival (\w+)\]$} $source_text] {
  set options [set ::$variable]
  set pin [get_full_name [lindex $options [expr {[lsearch -exact $options -reference_pin] + 1}]]]
  with_output_to_variable text [list report_arrival -digits 3 [get_pins $pin]]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "views: no rising $clock arrival at $pin"
  }
  dict set arrivals $variable [list $clock $early $late]
  lappend notes [format "%s reaches %s at %.3f ps early and %.3f ps late" $clock $pin $early $late]
}
if {[dict size $arrivals] == 0} {
  error "views: $mode.sdc names no reference register"
}

# standalone constraints
# port delays are rewritten against the clock port, and the signoff helper
# and its calls are left out
set note "# port delays count from the clock edge at the block's clock port, at $corner.\n"
append note "# the budgets count from the register nearest the mean clock arrival, so an\n"
append note "# input delay is its budget plus that register's arrival and an output delay\n"
append note "# its budget less it, the late arrival for maximum input and minimum output\n"
append note "# delays and the early one for the others.\n# [join $notes ".\n# "].\n"
append note "# outputs lose the credit for the clock path that their register shares with\n"
append note "# that register, so they read a few ps worse than the block's own timing"
# the level's period is written out as a number, so the view needs no
# variable of the flow
set lines {}
foreach line [split [string trimright $source_text] "\n"] {
  if {[regexp {^set core_period } $line]} continue
  set line [string map [list {$core_period} $core_period] $line]
  if {[string match "source */sdc.tcl" $line]} {
    lappend lines $note
    continue
  }
  if {[regexp {^set \w+ \[at_mean_arrival \w+\]$} $line]} continue
  if {[regexp {^set_(input|output)_delay \{\*\}\$(\w+) (.*)$} $line -> direction variable rest]} {
    lassign [dict get $arrivals $variable] clock early late
    if {![regexp {^(-max |-min )?(\[expr \{[^\}]*\}\]|[-0-9.]+) (.*)$} $rest -> bound value objects]} {
      error "views: can't read the delay of: $line"
    }
    set budget [subst $value]
    set bounds [expr {$bound eq "" ? {-max -min} : [string trim $bound]}]
    foreach bound $bounds {
      set launch [expr {($direction eq "input") == ($bound eq "-max")}]
      set arrival [expr {$launch ? $late : $early}]
      set delay [expr {$direction eq "input" ? $budget + $arrival : $budget - $arrival}]
      lappend lines [format "set_%s_delay -clock %s %s %.3f %s" $direction $clock $bound $delay $objects]
    }
    continue
  }
  lappend lines $line
}
set view_text "[join $lines \n]\n"
foreach word {at_mean_arrival reference_pin {{*}$} sdc.tcl set_driving_cell core_period ::env} {
  if {[string first $word $view_text] >= 0} {
    error "views: $word is left in the $mode constraints"
  }
}
set view_file [open $view_dir/${top}_${mode}_$corner.sdc w]
puts -nonewline $view_file $view_text
close $view_file

# timing model
# the shift model is written with scan_en's case analysis released, because a
# pin held at a constant has no arcs, and the chip must still time scan_en's
# own setup and hold against both shift clocks
set model ${top}_$corner
if {$mode ne "func"} {
  set model ${top}_${mode}_$corner
  unset_case_analysis [get_ports $scan_en_port]
}
write_timing_model -library_name $model $view_dir/$model.lib

if {$mode ne "func"} {
  exit
}

# corner-free views, from the first corner's session
if {$corner eq [lindex $view_corners 0]} {
  source flow/view_lef.tcl
  write_verilog -remove_cells [concat $filler_masters $tap_master] $view_dir/$top.v
}
