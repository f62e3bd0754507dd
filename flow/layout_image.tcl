source flow/settings.tcl
set stage_dir $build_dir/place_opt

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $stage_dir/place_opt.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]

# cells, macros, pins and the straps from M5 to M7; the rails and the
# near-solid M8 and M9 would hide the rest
gui::set_display_controls "Layers/*" visible false
foreach layer {M5 M6 M7} {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Instances/*" visible true
save_image -area $area -resolution 0.1 $stage_dir/layout.png
exit
