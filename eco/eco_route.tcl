source flow/settings.tcl
source flow/settings_route.tcl
set stage_dir $build_dir/final

# the changed nets route on M2 to M5, so that M6 and above and their vias stay
# as they are; every other net comes in special, with its shapes fixed
set eco_signal_layers M2-M5

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $stage_dir/eco_scratch.def
set block [ord::get_db_block]
set_thread_count $route_threads

set eco_nets {}
set file [open $stage_dir/eco_nets.txt]
while {[gets $file name] >= 0} {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    error "eco route: $name is not a regular net of the routing session"
  }
  lappend eco_nets $net
}
close $file
foreach net [$block getNets] {
  if {$net ni $eco_nets && ![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    error "eco route: [$net getName] would be routed too"
  }
}

set_routing_layers -signal $eco_signal_layers
foreach {layer adjustment} $route_layer_adjustment {
  if {$layer in {M2 M3 M4 M5}} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
global_route -congestion_iterations $route_congestion_iterations
detailed_route -output_drc $stage_dir/eco_route_drc.rpt -droute_end_iter $route_end_iterations \
  -bottom_routing_layer [lindex [split $eco_signal_layers -] 0] \
  -top_routing_layer [lindex [split $eco_signal_layers -] 1] -verbose 1

foreach net $eco_nets {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
    error "eco route: [$net getName] has no wire"
  }
}

# antennas are repaired by moving a wire up a layer, never by a diode, which
# would be a new cell; the session fails on any, and the fix is a layer hop
# set for that net
set antenna_violations [check_antennas -report_file $stage_dir/eco_antenna.rpt]
puts "eco route: $antenna_violations antenna violations"
if {$antenna_violations > 0} {
  error "eco route: antenna violations, see $stage_dir/eco_antenna.rpt"
}
write_def $stage_dir/eco_routed.def
puts "eco route: [llength $eco_nets] nets routed on $eco_signal_layers"
