source flow/settings.tcl
source flow/figures.tcl
set stage_dir $build_dir/place_opt
file mkdir $stage_dir

foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_db $build_dir/scan/scan.odb
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_thread_count $place_threads
set_routing_layers -signal $signal_layers -clock $clock_layers

# spare cells, before the timing-driven placement, which takes them as fixed
if {[llength $spare_cells]} {
  source flow/spares.tcl
}

# unconstrained endpoints and constraints that match nothing stop the flow
check_setup -unconstrained_endpoints -verbose > $stage_dir/check_setup.rpt
if {[file size $stage_dir/check_setup.rpt] > 0} {
  error "place_opt: [exec head -20 $stage_dir/check_setup.rpt]"
}

global_placement -timing_driven -incremental -density $place_density
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $stage_dir/setup.rpt
report_design_area
set figures [layout_figures $stage_dir/figures.txt]
if {[dict get $figures slvt_pct] > 100.0 * $slvt_share_limit} {
  puts "place_opt: SLVT share [dict get $figures slvt_pct]% is over [expr {100.0 * $slvt_share_limit}]%"
}

write_db $stage_dir/place_opt.odb
write_def $stage_dir/place_opt.def
write_verilog $stage_dir/place_opt.v
