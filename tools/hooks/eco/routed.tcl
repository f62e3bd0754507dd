set faults [check_wiring]
puts "eco: $faults wiring faults"
if {$faults > 0} {
  error "eco: wiring faults after detailed route"
}
