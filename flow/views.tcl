source flow/settings.tcl
source flow/settings_route.tcl
set corner $::env(VIEW_CORNER)
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set view_dir $build_dir/views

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

if {$mode ne "func"} {
  write_sdc $view_dir/${top}_$mode.sdc
  exit
}

extract_parasitics -ext_model_file $rc_rules
write_spef $view_dir/${top}_$corner.spef
read_spef $view_dir/${top}_$corner.spef
write_timing_model -library_name ${top}_$corner $view_dir/${top}_$corner.lib

# corner-free views, from the first corner's session
if {$corner eq [lindex $view_corners 0]} {
  write_abstract_lef $view_dir/$top.lef
  write_verilog -remove_cells [concat $filler_masters $tap_master] $view_dir/$top.v
  write_sdc $view_dir/${top}_func.sdc
}
