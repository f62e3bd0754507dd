# no padding past the margin
if {!$route_hold_padding} {
  lappend hold_args -hold_missed_only
}
