source flow/settings.tcl
set stage_dir $build_dir/ir
set layout_def $build_dir/place_opt/place_opt.def

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $typical_libs $macro_libs] {
  read_liberty $lib
}
read_def $stage_dir/ir.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# the same estimate as the layout tools' own run, redone here to draw it
set_power_activity -global -activity $logic_activity
set_power_activity -input -activity $input_activity
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power $macro_power_w
  }
}
set_pdnsim_net_voltage -net VDD -voltage $supply_voltage
analyze_power_grid -net VDD -vsrc $stage_dir/VDD.vsrc

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible false
gui::set_display_controls "Heat Maps/IR Drop" visible true
gui::set_heatmap IRDrop Net VDD
gui::set_heatmap IRDrop rebuild
save_image -area $area -resolution 0.1 $stage_dir/ir_vdd.png

# layout, from the placed design
gui::set_display_controls "Heat Maps/IR Drop" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Layers/M8" visible false
gui::set_display_controls "Layers/M9" visible false
save_image -area $area -resolution 0.1 $stage_dir/layout.png
exit
