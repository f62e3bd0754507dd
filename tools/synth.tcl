set options [dict create {*}$argv]
set top [dict get $options top]
set out [dict get $options out]
set kit [dict get $options kit]
set logic_vt [dict get $options logic_vt]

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
# flops only where a scan twin exists (DFFHQN to SDFH), and no new clock gates
set barred {DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}
# the port driver of the constraints lives in the RVT library, so RVT stays readable
if {"RVT" ni $logic_vt} {
    lappend barred *_ASAP7_75t_R
}
set_dont_use $barred

# design
read_rtl -top $top {*}[dict get $options rtl]
set_keep_hierarchy -all -across
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count [dict get $options threads]

# an instantiated gate that is always enabled would otherwise go
set_dont_touch [get_cells -hierarchical *u_icg]

read_sdc -read_dir /opt/signoff [dict get $options sdc]

synthesize -stages $out/stages

# reports
report_results > $out/results.txt
report_cell_usage > $out/cells_by_module.txt
report_checks -path_count 5 > $out/worst_paths.txt
report_memories > $out/memories.txt

set counts [dict create]
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set unit [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "top"}]
    dict incr counts $unit
}
set report [open $out/cells_by_unit.txt w]
dict for {unit count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
    puts $report [format "%-28s %8d" $unit $count]
}
close $report

write_netlist -flat -paths $out/netlist.v
