source flow/settings.tcl
set stage_dir $build_dir/ir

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
gui::set_heatmap IRDrop GridX 2.5
gui::set_heatmap IRDrop GridY 2.5
gui::set_heatmap IRDrop ShowLegend 1
gui::set_heatmap IRDrop rebuild
save_image -area $area -resolution 0.1 $stage_dir/ir_vdd.png
exit
