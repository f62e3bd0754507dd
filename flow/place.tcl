source flow/settings.tcl
set stage_dir $build_dir/place
file mkdir $stage_dir

read_db $build_dir/grid/grid.odb
set_thread_count $place_threads
set_routing_layers -signal $signal_layers -clock $clock_layers

# a first placement by wire length alone, which the chains are stitched by
global_placement -density $place_density

write_db $stage_dir/place.odb
write_def $stage_dir/place.def
