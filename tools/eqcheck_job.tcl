set options [dict create {*}$argv]
set top [dict get $options top]
set removed [dict get $options removed]

# netlist copy without the removed outputs
set in [open [dict get $options netlist] r]
set text [read $in]
close $in

if {![regexp -indices "module\\s+\\\\?$top\\s*\\((\[^;\]*)\\)\\s*;" $text header ports]} {
    puts stderr "module $top not found in [dict get $options netlist]"
    exit 1
}
set names [regexp -all -inline {[^\s,]+} [string range $text {*}$ports]]
set kept {}
foreach name $names {
    if {$name ni $removed} {
        lappend kept $name
    }
}
if {[llength $kept] != [llength $names] - [llength $removed]} {
    puts stderr "not every port of '$removed' is a port of $top"
    exit 1
}
set text [string replace $text {*}$header "module ${top}([join $kept {, }]);"]
foreach name $removed {
    if {![regsub -line "^(\\s*)output(\\s+\\\[\[^\\\]\]*\\\])?\\s+$name\\s*;" $text "\\1wire\\2 $name;" text]} {
        puts stderr "no output declaration of $name"
        exit 1
    }
}
set copy [open [dict get $options copy] w]
puts -nonewline $copy $text
close $copy

# job
set base [dict get $options base]/
source tools/eqcheck_names.tcl
set reference [dict get $options reference]
set job [dict get $options job]
set held [lmap {name value} [dict get $options held] {string cat "$name: $value"}]

# where the reference leaves a value open, any value of the netlist passes there
set open_values {}
set findings [open [dict get $options findings] r]
while {[gets $findings line] >= 0} {
    if {[regexp {^(x|undriven|full_case|parallel_case)\s+(.*)$} $line -> kind place]} {
        lappend open_values $place
    }
}
close $findings
if {[llength $open_values]} {
    puts "reference: [llength $open_values] open values, such as [lindex $open_values 0], so golden_x is dont_care"
}

set file [open $job w]
puts $file "input_paths:"
puts $file "  - [quoted [list $reference $reference.boxes]]"
puts $file "  - [quoted [list [dict get $options copy] $reference.boxes]]"
puts $file "verilog_design1_top: '$top'"
puts $file "verilog_design2_top: '$top'"
puts $file "liberty_files: [quoted [dict get $options libraries]]"
puts $file "mode: replace"
puts $file "golden_x: [expr {[llength $open_values] ? "dont_care" : "free"}]"
puts $file "coarse_cells: true"
puts $file "clock: [quoted [dict get $options clocks]]"
# two asynchronous clocks: glitches and crossings are left to the crossing check
puts $file "control_rule: off"
puts $file "constants: {[join $held {, }]}"
puts $file "hints: [quoted [dict get $options hints]]"
puts $file "report_json: [named [file rootname $job].json]"
puts $file "log_file: [named [file rootname $job].log]"
puts $file "threads: [dict get $options threads]"
puts $file "budget_wall_s: [dict get $options wall]"
close $file
