foreach library $::env(CHECK_LIBS) {
    read_liberty $library
}
read_db $::env(CHECK_DB)
read_sdc $::env(CHECK_SDC)

# macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

set faults {}
foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {![$macro isFixed]} {
        lappend faults "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name lies outside the core"
    }
    foreach other $macros {
        if {[$other getName] <= $name} {
            continue
        }
        set far [$other getBBox]
        if {[$box xMin] < [$far xMax] && [$far xMin] < [$box xMax]
            && [$box yMin] < [$far yMax] && [$far yMin] < [$box yMax]} {
            lappend faults "$name overlaps [$other getName]"
        }
    }
}
foreach fault $faults {
    puts "macro: $fault"
}
puts "macros: [llength $macros] placed, [llength $faults] faults"

if {![llength $macros]} {
    set macro_result {macros fail "no macro in the design"}
} elseif {[llength $faults]} {
    set macro_result [list macros fail "[llength $faults] faults among [llength $macros] macros"]
} else {
    set macro_result [list macros pass "[llength $macros] macros fixed inside the core, apart"]
}

# in shift the clock gates are held open, which the timer takes for stopped
# clocks, so that mode is only read for names that match nothing
if {$::env(CHECK_MODE) eq "func"} {
    check_run -last -note $macro_result {power_grid clocked timed}
}
