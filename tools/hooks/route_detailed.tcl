# repair on extracted wires
# the router's own repair extracts, mends setup, hold and slew, routes the
# nets that it touched again and keeps only the rounds that gain
repair_routed_timing -setup_margin $route_setup_margin -hold_margin $route_hold_margin \
  -extract_args [list -ext_model_file $rc_rules]

set faults [check_wiring]
puts "route: $faults wiring faults"
if {$faults > 0} {
  error "route: wiring faults after detailed route"
}
