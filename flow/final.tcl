source flow/settings.tcl
source flow/settings_route.tcl
source flow/figures.tcl
set stage_dir $build_dir/final
file mkdir $stage_dir

define_corners SS FF
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -corner SS $lib
}
foreach lib [concat $fast_libs $macro_libs] {
  read_liberty -corner FF $lib
}
read_db $build_dir/route/route.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_thread_count $other_threads

# final database
# written before any extraction, which drops the router's patches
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
puts "final: [regexp -all {VIOLATED} [read $file]] limit violations"
close $file
