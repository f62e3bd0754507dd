set source $::env(SPARE_FAULT_SOURCE)
set target $::env(SPARE_FAULT_BUILD)

read_db $source/final/final.odb
set block [ord::get_db_block]

# the ECO's list of used spares, as lines
set stream [open $source/final/eco_spares.txt]
set lines [lmap line [split [string trim [read $stream]] \n] {
  expr {[string match #* [string trim $line]] || [string trim $line] eq "" ? [continue] : $line}
}]
close $stream
if {[llength $lines] < 2} {
  error "spare faults: $source/final/eco_spares.txt states fewer than two used spares"
}
set stated [lmap line $lines {lindex [regexp -all -inline {\S+} $line] 0}]

# a pin moved to another net; cells and nets keep their dont_touch
proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set held [list $inst [$inst isDoNotTouch] $old [$old isDoNotTouch] $net [$net isDoNotTouch]]
  foreach {object flag} $held {
    $object setDoNotTouch 0
  }
  $iterm disconnect
  $iterm connect $net
  foreach {object flag} $held {
    $object setDoNotTouch $flag
  }
  puts "spare faults: [$inst getName]/[[$iterm getMTerm] getName] moved from [$old getName] to [$net getName]"
}

# the first used spare's first input back on its cluster's first tie net,
# as if the ECO had left it there
set used [$block findInst [lindex $stated 0]]
if {$used eq "NULL"} {
  error "spare faults: [lindex $stated 0] is not in $source/final/final.odb"
}
if {![regexp {^spare_(\d+_\d+)_\d+$} [$used getName] -> cluster]} {
  error "spare faults: [$used getName] names no cluster"
}
set tie [$block findNet spare_${cluster}_low_0]
if {$tie eq "NULL"} {
  error "spare faults: no tie net spare_${cluster}_low_0"
}
set input [lindex [lmap iterm [$used getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
move_pin $input $tie

# an unused logic spare of that cluster with its first input off its tie,
# on the used spare's output net
set output [lindex [lmap iterm [$used getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
set loaded ""
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp "^spare_${cluster}_\\d+\$" $name] || $name in $stated || [[$inst getMaster] isSequential]} continue
  set loaded $inst
  break
}
if {$loaded eq ""} {
  error "spare faults: cluster $cluster has no unused logic spare"
}
set input [lindex [lmap iterm [$loaded getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
move_pin $input [$output getNet]

# the copy, and the list without its last used spare
file mkdir $target/final
write_db $target/final/final.odb
set stream [open $target/final/eco_spares.txt w]
puts $stream [join [lrange $lines 0 end-1] \n]
close $stream
puts "spare faults: [lindex $stated end] left out of $target/final/eco_spares.txt"
puts "spare faults: wrote $target/final/final.odb"
