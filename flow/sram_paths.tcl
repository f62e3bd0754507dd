source flow/settings.tcl
source flow/settings_route.tcl
set corner $::env(PATH_CORNER)
set stage [expr {[info exists ::env(PATH_STAGE)] ? $::env(PATH_STAGE) : "final"}]
set out $::env(PATH_REPORT)

# one corner a session, parasitics extracted from the routed layout
foreach lib [concat [corner_libs $corner] $macro_libs] {
  read_liberty $lib
}
read_db $build_dir/$stage/$stage.odb
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $rc_rules
write_spef [file rootname $out].spef
read_spef [file rootname $out].spef
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# sram read and write paths
set macros [lmap inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  get_cells [$inst getName]
}]
set inputs {}
set outputs {}
foreach macro $macros {
  foreach pin [get_pins -of_objects $macro] {
    set name [get_property $pin lib_pin_name]
    if {$name eq $macro_clock_pin} continue
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
}
set side [expr {$corner eq "FF" ? "min" : "max"}]
set file [open $out w]
foreach {label option pins} [list write -to $inputs read -through $outputs] {
  set paths [find_timing_paths -path_delay $side $option $pins -group_path_count 1]
  set path [lindex $paths 0]
  puts $file [format "%s %s %s slack %.1f ps from %s to %s" $corner $side $label \
    [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $file
