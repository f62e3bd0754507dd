set source $::env(SPARE_FAULT_SOURCE)
set target $::env(SPARE_FAULT_BUILD)
set stage [expr {[info exists ::env(SPARE_STAGE)] ? $::env(SPARE_STAGE) : "final"}]
set untied spare_4_2_0
set moved spare_2_3_0
set move_sites 56

read_db $source/$stage/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# one input off its tie; cell and net are dont_touch again afterwards, so
# that only the open input differs
set inst [$block findInst $untied]
set iterm [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
set net [$iterm getNet]
$inst setDoNotTouch 0
$net setDoNotTouch 0
$iterm disconnect
$inst setDoNotTouch 1
$net setDoNotTouch 1
puts "spare faults: $untied/[[$iterm getMTerm] getName] taken off [$net getName]"

# one cell east, into the keep-out beside its cluster, and FIRM again
set inst [$block findInst $moved]
lassign [$inst getLocation] x y
set step [expr {$move_sites * [[[lindex [$block getRows] 0] getSite] getWidth]}]
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + $step}] $y
$inst setPlacementStatus FIRM
puts [format "spare faults: %s moved from (%.3f, %.3f) to (%.3f, %.3f)" $moved [expr {$x / double($dbu)}] \
  [expr {$y / double($dbu)}] [expr {($x + $step) / double($dbu)}] [expr {$y / double($dbu)}]]

# the copy, beside the placement stage's database and the chain order as
# they are
file mkdir $target/$stage $target/place_opt $target/cts $target/clock_gates
write_db $target/$stage/$stage.odb
foreach path {place_opt/place_opt.odb cts/chains.txt clock_gates/spare_clocks.txt} {
  file delete $target/$path
  if {[file exists $source/$path]} {
    file link -symbolic $target/$path [file normalize $source/$path]
  } else {
    puts "spare faults: $source/$path is missing, so not linked"
  }
}
puts "spare faults: wrote $target/$stage/$stage.odb"
