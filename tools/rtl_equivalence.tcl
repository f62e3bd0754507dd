set options [dict create {*}$argv]
set top [dict get $options top]
set folder [dict get $options folder]

# current rtl: reference and generic gates
read_liberty {*}[dict get $options libraries]
read_rtl -top $top {*}[dict get $options rtl]
set_register_policy keep
set_design_rules -block -same_polarity
set_thread_count [dict get $options threads]
write_reference -findings $folder/rtl.findings $folder/rtl.v

# the checker takes word-level cells only in the golden, so the current rtl also
# goes in as generic gates, written before any optimisation with every register kept
synthesize -provable -dump blast=$folder/rtl.gates.v -stop_after blast

# jobs
set base [dict get $options base]/
source tools/eqcheck_names.tcl
set held [lmap {name value} [dict get $options held] {string cat "$name: $value"}]

# own: the gates against the current reference, same polarity
# base: the gates against the base reference, where a register may hold the complement
foreach {job golden polarity} [list own $folder/rtl.v same base $folder/base.v either] {
    set file [open $folder/$job.yaml w]
    puts $file "input_paths:"
    puts $file "  - [quoted [list $golden $golden.boxes]]"
    puts $file "  - [quoted [list $folder/rtl.gates.v $golden.boxes]]"
    puts $file "verilog_design1_top: '$top'"
    puts $file "verilog_design2_top: '$top'"
    puts $file "liberty_files: [quoted [dict get $options libraries]]"
    puts $file "registers: paired"
    puts $file "polarity: $polarity"
    puts $file "controls: plain"
    puts $file "golden_x: free"
    puts $file "coarse_cells: true"
    puts $file "fine_cells: both"
    # the gates move some flops onto an equal clock gate of another module, so each
    # gate is compared as the enable of its flops
    puts $file "clock_gates: as_enables"
    puts $file "clock: [quoted [dict get $options clocks]]"
    puts $file "control_rule: off"
    puts $file "constants: {[join $held {, }]}"
    puts $file "report_json: [named $folder/$job.json]"
    puts $file "log_file: [named $folder/$job.log]"
    puts $file "threads: [dict get $options threads]"
    puts $file "budget_wall_s: [dict get $options wall]"
    close $file
}
