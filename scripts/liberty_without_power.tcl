# the kit's sram views carry a placeholder clock energy, while the power
# estimate counts every macro at a fixed figure, so the copy holds no power

lassign $argv source target
if {$source eq "" || $target eq ""} {
    puts stderr "usage: tclsh liberty_without_power.tcl SOURCE.lib TARGET.lib"
    exit 2
}

set in [open $source r]
set text [read $in]
close $in

set kept {}
set depth 0
set dropped 0
foreach line [split $text "\n"] {
    if {$depth == 0 && [regexp {^\s*(internal_power|leakage_power)\s*\(} $line]} {
        incr dropped
    } elseif {$depth == 0} {
        regsub {^(\s*cell_leakage_power\s*:\s*)[0-9.eE+-]+} $line {\10} line
        lappend kept $line
        continue
    }
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
}

if {$dropped == 0 || $depth != 0} {
    puts stderr "$source: no power groups found, or braces do not balance"
    exit 1
}

set out [open $target.tmp w]
puts -nonewline $out [join $kept "\n"]
close $out
file rename -force $target.tmp $target
puts "$target: $dropped power groups removed"
