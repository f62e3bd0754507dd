# layout figures of a stage: slack, cells, utilization and Vt mix, written as
# name value lines beside the stage's database; the kit's times are in ps.
# spare cells are counted apart from the functional cells
proc layout_figures {path} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  set slvt 0
  set spares 0
  set spare_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      incr cells
      continue
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} continue
    if {[string match $::spare_pattern [$inst getName]]} {
      incr spares
      set spare_area [expr {$spare_area + $area}]
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
  set blocked 0.0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set blocked [expr {$blocked + [$box dx] * [$box dy] / double($dbu * $dbu)}]
  }
  set figures [dict create \
    worst_slack_ns [format %.3f [expr {[sta::worst_slack -max] / 1000.0}]] \
    tns_ns [format %.3f [expr {[sta::total_negative_slack -max] / 1000.0}]] \
    instances $cells \
    cell_area_um2 [format %.1f $cell_area] \
    macro_area_um2 [format %.1f $macro_area] \
    utilization_pct [format %.2f [expr {100.0 * ($cell_area + $macro_area) / ($core_area - $blocked)}]] \
    slvt_pct [format %.2f [expr {100.0 * $slvt / max(1, $cells)}]]]
  if {$spares} {
    dict set figures spare_instances $spares
    dict set figures spare_area_um2 [format %.1f $spare_area]
  }
  set file [open $path w]
  dict for {name value} $figures {
    puts $file "$name $value"
    puts "figure: $name $value"
  }
  close $file
  return $figures
}
