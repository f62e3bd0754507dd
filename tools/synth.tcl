set options [dict create units 0 {*}$argv]
set top [dict get $options top]
set out [dict get $options out]
set kit [dict get $options kit]
set logic_vt [dict get $options logic_vt]
set by_unit [dict get $options units]

# libraries
# the sequential library comes first, since it sets ps and fF for the run
set libraries [list $kit/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]
foreach vt [lsort -unique [concat $logic_vt RVT]] {
    lappend libraries \
        $kit/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $kit/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $kit/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $kit/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
lappend libraries {*}[dict get $options macro_libs]
read_liberty {*}$libraries

# cells
# flops only where a scan twin exists (DFFHQN to SDFH); clock gates are not
# inferred, so the instantiated ones are the only gates
set barred {DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx* SDF* *x1p*_ASAP7* *xp*_ASAP7*}
# the port driver of the constraints lives in the RVT library, so RVT stays readable
if {"RVT" ni $logic_vt} {
    lappend barred *_ASAP7_75t_R
}
set_dont_use $barred

# design
read_rtl -top $top {*}[dict get $options rtl]
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count [dict get $options threads]

# the count by unit keeps the modules apart, whose names the constraints
# cannot reach, so that run takes the period alone
if {$by_unit} {
    set_keep_hierarchy -all -across
    synthesize -period [dict get $options period]
    report_cell_usage > $out/cells_by_module.txt
    write_netlist -flat -paths $out/netlist.v
} else {
    # an instantiated gate that is always enabled would otherwise go
    set_dont_touch [get_cells -hierarchical *u_icg]
    read_sdc -read_dir /opt/signoff [dict get $options sdc]
    synthesize -stages $out/stages
    write_netlist $out/netlist.v
}

# reports
report_results > $out/results.txt
report_checks -path_count 5 > $out/worst_paths.txt
report_memories > $out/memories.txt

set units [dict create]
set flavours [dict create]
set netlist [open $out/netlist.v r]
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s+(\S+)\s+\\?([^\s(]+)\s*\($} $line -> cell name]} {
        set levels [lrange [split $name .] 0 end-1]
        if {![llength $levels]} {
            set levels top
        }
        dict incr units [lindex $levels 0]
        if {[llength $levels] > 1} {
            dict incr units [join [lrange $levels 0 1] .]
        }
        dict incr units total
        regexp {_ASAP7_75t_([A-Z]+)$} $cell -> flavour
        dict incr flavours [expr {[info exists flavour] ? $flavour : "macro"}]
        unset -nocomplain flavour
    }
}
close $netlist

set report [open $out/cells_by_unit.txt w]
dict for {unit count} [lsort -stride 2 -index 0 $units] {
    puts $report [format "%-36s %8d" $unit $count]
}
close $report

set report [open $out/flavours.txt w]
dict for {flavour count} $flavours {
    puts $report [format "%-8s %8d %6.1f%%" $flavour $count [expr {100.0 * $count / [dict get $units total]}]]
}
close $report
