source flow/settings.tcl
source flow/settings_route.tcl
source flow/figures.tcl
set stage_dir $build_dir/route
file mkdir $stage_dir

define_corners SS FF
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -corner SS $lib
}
foreach lib [concat $fast_libs $macro_libs] {
  read_liberty -corner FF $lib
}
read_db $build_dir/cts/cts.odb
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

# markers of a congestion or router report
proc markers {report} {
  if {![file exists $report]} {
    return 0
  }
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}

# global route
# any overflow stops the stage here, before the long detailed route
file delete $stage_dir/congestion.rpt
global_route -congestion_report_file $stage_dir/congestion.rpt -congestion_iterations $route_congestion_iterations -verbose
set edges [markers $stage_dir/congestion.rpt]
puts "route: global route overflow on $edges gcell edges"
if {$edges > 0} {
  error "route: global route overflows, see $stage_dir/congestion.rpt"
}

# repair on global routes
estimate_parasitics -global_routing
# scan_en is held by case analysis in the constraints, which hides the slew
# of its tree from repair but not from sign-off; the hold is lifted for
# repair_design and put back as the functional mode has it
unset_case_analysis [get_ports $scan_en_port]
# global routes read the scan_en tree's slew low: sign-off's extraction found eight
# flop SE pins at 0.44 ns against the 0.32 ns limit at SS, so repair keeps a margin
repair_design -slew_margin $route_slew_margin
set_case_analysis 0 [get_ports $scan_en_port]
file delete $stage_dir/congestion_repair_design.rpt
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route_setup_margin
set hold_args [list -hold_margin $route_hold_margin -max_buffer_percent $hold_buffer_percent]
run_hook route_hold_options
repair_timing -hold {*}$hold_args
file delete $stage_dir/congestion_repair_timing.rpt
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion_repair_timing.rpt
check_placement -verbose
foreach report {congestion_repair_design congestion_repair_timing} {
  set edges [markers $stage_dir/$report.rpt]
  puts "route: overflow after $report on $edges gcell edges"
  if {$edges > 0} {
    error "route: global route overflows after repair, see $stage_dir/$report.rpt"
  }
}

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $stage_dir/global_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $stage_dir/global_hold.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
layout_figures $stage_dir/global_figures.txt
write_db $stage_dir/global.odb
if {[info exists ::env(ROUTE_GLOBAL_ONLY)]} {
  exit
}

# detailed route
detailed_route -output_drc $stage_dir/route_drc.rpt -droute_end_iter $route_end_iterations \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
puts "route: [markers $stage_dir/route_drc.rpt] router violations after detailed route"
write_db $stage_dir/detailed.odb
run_hook route_detailed

# antennas
set antenna_violations [check_antennas -report_file $stage_dir/antenna.rpt]
puts "route: $antenna_violations antenna violations"
if {$antenna_violations > 0} {
  error "route: antenna violations, see $stage_dir/antenna.rpt"
}

# fillers
filler_placement $filler_masters
global_connect
check_placement -verbose

write_db $stage_dir/route.odb
write_def $stage_dir/route.def
